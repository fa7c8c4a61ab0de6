Spare cells of pep_chip
-----------------------

Written by scripts/spare_list.tcl (make spare-list) from the level's
6_final.odb. pep_chip holds 69 clusters of spare cells, 690 cells without
their ties,
listed below with the centre of each cluster in die coordinates and the unit
that owns most of the logic within 100 um of it.

======= ========== ========== ===== ===============================
Cluster x (um)     y (um)     Cells Region
======= ========== ========== ===== ===============================
32      1812.7     986.6      10    ``u_core/u_mbist``
15      1032.2     824.0      10    ``u_core/u_merge/u_leaf_0``
13      627.6      846.7      10    ``u_core/u_merge/u_leaf_1``
17      1416.2     839.2      10    ``u_core/u_merge/u_leaf_1``
05      1414.8     593.5      10    ``u_core/u_merge/u_leaf_3``
16      1243.4     827.8      10    ``u_core/u_merge/u_leaf_3``
18      1618.3     842.9      10    ``u_core/u_merge/u_leaf_4``
31      1617.8     986.6      10    ``u_core/u_merge/u_leaf_4``
19      1815.1     835.4      10    ``u_core/u_merge/u_leaf_5``
22      2386.3     827.8      10    ``u_core/u_merge/u_leaf_5``
33      1994.6     1016.8     10    ``u_core/u_merge/u_leaf_6``
34      2133.4     1043.3     10    ``u_core/u_merge/u_leaf_6``
35      2281.7     1047.1     10    ``u_core/u_merge/u_leaf_6``
20      1998.0     827.8      10    ``u_core/u_merge/u_leaf_7``
24      2801.5     831.6      10    ``u_core/u_merge/u_leaf_7``
27      899.3      1031.9     10    ``u_core/u_merge/u_node_0``
28      1108.6     1047.1     10    ``u_core/u_merge/u_node_0``
29      1256.4     1020.6     10    ``u_core/u_merge/u_node_0``
41      843.1      1171.8     10    ``u_core/u_merge/u_node_0``
42      1033.2     1175.6     10    ``u_core/u_merge/u_node_0``
43      1225.7     1164.2     10    ``u_core/u_merge/u_node_0``
25      445.2      1020.6     10    ``u_core/u_merge/u_node_1``
26      667.4      1031.9     10    ``u_core/u_merge/u_node_1``
39      455.3      1171.8     10    ``u_core/u_merge/u_node_1``
40      652.1      1175.6     10    ``u_core/u_merge/u_node_1``
52      385.2      1311.7     10    ``u_core/u_merge/u_node_1``
53      541.7      1319.2     10    ``u_core/u_merge/u_node_1``
36      2471.8     1031.9     10    ``u_core/u_merge/u_node_2``
37      2658.5     1047.1     10    ``u_core/u_merge/u_node_2``
38      2809.7     1009.3     10    ``u_core/u_merge/u_node_2``
50      2579.8     1168.0     10    ``u_core/u_merge/u_node_2``
51      2779.0     1164.2     10    ``u_core/u_merge/u_node_2``
47      2001.8     1175.6     10    ``u_core/u_merge/u_node_3``
48      2197.7     1179.4     10    ``u_core/u_merge/u_node_3``
62      2290.3     1315.4     10    ``u_core/u_merge/u_node_3``
63      2437.7     1323.0     10    ``u_core/u_merge/u_node_3``
64      2587.0     1300.3     10    ``u_core/u_merge/u_node_3``
65      2757.8     1315.4     10    ``u_core/u_merge/u_node_3``
54      775.0      1311.7     10    ``u_core/u_merge/u_node_4``
55      1042.3     1296.5     10    ``u_core/u_merge/u_node_4``
49      2392.6     1171.8     10    ``u_core/u_merge/u_node_5``
60      2007.6     1304.1     10    ``u_core/u_merge/u_node_5``
61      2148.7     1341.9     10    ``u_core/u_merge/u_node_5``
56      1228.6     1300.3     10    ``u_core/u_merge/u_node_6``
57      1436.9     1349.5     10    ``u_core/u_merge/u_node_6``
58      1625.0     1341.9     10    ``u_core/u_merge/u_node_6``
59      1800.2     1326.8     10    ``u_core/u_merge/u_node_6``
66      1450.3     1534.7     10    ``u_core/u_out``
67      1625.5     1515.8     10    ``u_core/u_out``
68      1806.0     1534.7     10    ``u_core/u_out``
30      1425.4     990.4      10    ``u_core/u_port_a``
44      1425.4     1171.8     10    ``u_core/u_port_a``
00      516.2      567.0      10    ``u_core/u_port_a/g_channel\[0\]``
01      683.3      623.7      10    ``u_core/u_port_a/g_channel\[0\]``
02      863.8      608.6      10    ``u_core/u_port_a/g_channel\[0\]``
14      771.1      835.4      10    ``u_core/u_port_a/g_channel\[1\]``
12      464.4      820.3      10    ``u_core/u_port_a/g_channel\[2\]``
06      1738.8     574.6      10    ``u_core/u_port_a/g_channel\[3\]``
03      1034.6     597.2      10    ``u_core/u_port_a/u_rx``
04      1219.4     616.1      10    ``u_core/u_port_a/u_rx``
08      2196.7     612.4      10    ``u_core/u_port_b/g_channel\[1\]``
09      2348.4     638.8      10    ``u_core/u_port_b/g_channel\[1\]``
11      2693.0     563.2      10    ``u_core/u_port_b/g_channel\[1\]``
23      2590.8     824.0      10    ``u_core/u_port_b/g_channel\[2\]``
10      2516.4     578.3      10    ``u_core/u_port_b/g_channel\[3\]``
21      2200.1     820.3      10    ``u_core/u_port_b/g_channel\[3\]``
07      2000.4     604.8      10    ``u_core/u_port_b/u_rx``
45      1620.2     1168.0     10    ``u_core/u_reg_hub``
46      1812.2     1168.0     10    ``u_core/u_reg_hub``
======= ========== ========== ===== ===============================

Spare cells of pep_beam
-----------------------

Written by scripts/spare_list.tcl (make spare-list) from the level's
6_final.odb. pep_beam holds 11 clusters of spare cells, 110 cells without
their ties,
listed below with the centre of each cluster in die coordinates and the unit
that owns most of the logic within 100 um of it.

======= ========== ========== ===== ===============================
Cluster x (um)     y (um)     Cells Region
======= ========== ========== ===== ===============================
03      583.4      105.8      10    ``u_finder``
04      740.4      109.6      10    ``u_finder``
09      739.0      253.3      10    ``u_finder``
10      946.8      260.8      10    ``u_finder``
07      305.5      245.7      10    ``u_histogram``
06      115.4      249.5      10    ``u_mbist``
08      528.2      253.3      10    ``u_mbist``
01      244.1      94.5       10    ``u_record``
05      895.9      132.3      10    ``u_record``
02      413.5      105.8      10    ``u_regs``
00      100.6      98.3       10    ``u_window``
======= ========== ========== ===== ===============================
