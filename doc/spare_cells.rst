Spare cells of pep_chip
-----------------------

Written by scripts/spare_list.tcl (make spare-list) from the level's
6_final.odb. pep_chip holds 70 clusters of spare cells, 700 cells without
their ties,
listed below with the centre of each cluster in die coordinates and the unit
that owns most of the logic within 100 um of it.

======= ========== ========== ===== ===============================
Cluster x (um)     y (um)     Cells Region
======= ========== ========== ===== ===============================
32      1625.0     990.4      10    ``u_core/u_mbist``
14      899.3      839.2      10    ``u_core/u_merge/u_leaf_0``
15      1039.4     827.8      10    ``u_core/u_merge/u_leaf_0``
12      575.8      842.9      10    ``u_core/u_merge/u_leaf_1``
13      758.2      835.4      10    ``u_core/u_merge/u_leaf_1``
16      1233.4     831.6      10    ``u_core/u_merge/u_leaf_1``
05      1423.9     589.7      10    ``u_core/u_merge/u_leaf_3``
17      1413.4     839.2      10    ``u_core/u_merge/u_leaf_3``
18      1618.3     846.7      10    ``u_core/u_merge/u_leaf_4``
07      2007.1     604.8      10    ``u_core/u_merge/u_leaf_5``
22      2388.7     835.4      10    ``u_core/u_merge/u_leaf_5``
33      1810.8     994.1      10    ``u_core/u_merge/u_leaf_6``
36      2278.3     1039.5     10    ``u_core/u_merge/u_leaf_6``
19      1816.6     839.2      10    ``u_core/u_merge/u_leaf_7``
24      2829.8     835.4      10    ``u_core/u_merge/u_leaf_7``
28      972.2      1050.8     10    ``u_core/u_merge/u_node_0``
29      1114.8     1058.4     10    ``u_core/u_merge/u_node_0``
30      1249.7     1020.6     10    ``u_core/u_merge/u_node_0``
31      1410.5     990.4      10    ``u_core/u_merge/u_node_0``
43      1034.2     1175.6     10    ``u_core/u_merge/u_node_0``
44      1226.2     1179.4     10    ``u_core/u_merge/u_node_0``
25      449.5      1016.8     10    ``u_core/u_merge/u_node_1``
26      590.2      1047.1     10    ``u_core/u_merge/u_node_1``
27      731.3      1039.5     10    ``u_core/u_merge/u_node_1``
40      459.1      1175.6     10    ``u_core/u_merge/u_node_1``
41      653.5      1175.6     10    ``u_core/u_merge/u_node_1``
53      385.2      1304.1     10    ``u_core/u_merge/u_node_1``
54      525.4      1307.9     10    ``u_core/u_merge/u_node_1``
37      2465.5     1043.3     10    ``u_core/u_merge/u_node_2``
38      2649.8     1035.7     10    ``u_core/u_merge/u_node_2``
39      2798.6     1016.8     10    ``u_core/u_merge/u_node_2``
51      2586.0     1175.6     10    ``u_core/u_merge/u_node_2``
52      2775.1     1171.8     10    ``u_core/u_merge/u_node_2``
34      1976.4     1016.8     10    ``u_core/u_merge/u_node_3``
35      2122.8     1047.1     10    ``u_core/u_merge/u_node_3``
48      2008.1     1175.6     10    ``u_core/u_merge/u_node_3``
49      2197.7     1175.6     10    ``u_core/u_merge/u_node_3``
65      2589.4     1307.9     10    ``u_core/u_merge/u_node_3``
66      2750.2     1319.2     10    ``u_core/u_merge/u_node_3``
42      849.4      1175.6     10    ``u_core/u_merge/u_node_4``
55      754.3      1323.0     10    ``u_core/u_merge/u_node_4``
56      947.3      1315.4     10    ``u_core/u_merge/u_node_4``
50      2394.0     1175.6     10    ``u_core/u_merge/u_node_5``
62      1949.0     1330.6     10    ``u_core/u_merge/u_node_5``
63      2103.6     1323.0     10    ``u_core/u_merge/u_node_5``
64      2313.8     1315.4     10    ``u_core/u_merge/u_node_5``
57      1139.8     1323.0     10    ``u_core/u_merge/u_node_6``
58      1291.4     1326.8     10    ``u_core/u_merge/u_node_6``
59      1436.9     1353.2     10    ``u_core/u_merge/u_node_6``
60      1619.3     1349.5     10    ``u_core/u_merge/u_node_6``
61      1801.7     1341.9     10    ``u_core/u_out``
67      1456.1     1523.3     10    ``u_core/u_out``
68      1619.3     1504.4     10    ``u_core/u_out``
69      1806.0     1519.6     10    ``u_core/u_out``
45      1420.6     1171.8     10    ``u_core/u_port_a``
01      611.3      619.9      10    ``u_core/u_port_a/g_channel\[0\]``
02      869.5      608.6      10    ``u_core/u_port_a/g_channel\[0\]``
00      478.3      563.2      10    ``u_core/u_port_a/g_channel\[1\]``
06      1751.3     567.0      10    ``u_core/u_port_a/g_channel\[3\]``
03      1039.9     593.5      10    ``u_core/u_port_a/u_rx``
04      1227.1     593.5      10    ``u_core/u_port_a/u_rx``
47      1810.8     1175.6     10    ``u_core/u_port_b``
08      2180.9     619.9      10    ``u_core/u_port_b/g_channel\[1\]``
09      2379.1     578.3      10    ``u_core/u_port_b/g_channel\[1\]``
11      2694.0     563.2      10    ``u_core/u_port_b/g_channel\[1\]``
23      2589.8     820.3      10    ``u_core/u_port_b/g_channel\[2\]``
10      2526.5     578.3      10    ``u_core/u_port_b/g_channel\[3\]``
20      1999.0     831.6      10    ``u_core/u_port_b/u_rx``
21      2195.8     820.3      10    ``u_core/u_port_b/u_rx``
46      1623.1     1171.8     10    ``u_core/u_reg_hub``
======= ========== ========== ===== ===============================

Spare cells of pep_beam
-----------------------

Written by scripts/spare_list.tcl (make spare-list) from the level's
6_final.odb. pep_beam holds 12 clusters of spare cells, 120 cells without
their ties,
listed below with the centre of each cluster in die coordinates and the unit
that owns most of the logic within 100 um of it.

======= ========== ========== ===== ===============================
Cluster x (um)     y (um)     Cells Region
======= ========== ========== ===== ===============================
03      582.5      113.4      10    ``u_finder``
04      740.9      113.4      10    ``u_finder``
10      696.7      260.8      10    ``u_finder``
11      903.6      268.4      10    ``u_finder``
07      185.5      249.5      10    ``u_histogram``
08      325.2      230.6      10    ``u_histogram``
09      470.6      253.3      10    ``u_histogram``
06      41.0       268.4      10    ``u_mbist``
01      244.1      102.1      10    ``u_record``
05      895.4      124.7      10    ``u_record``
02      413.0      102.1      10    ``u_regs``
00      96.2       102.1      10    ``u_window``
======= ========== ========== ===== ===============================
