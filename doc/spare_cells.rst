Spare cells of pep_chip
-----------------------

Written by scripts/spare_list.tcl (make spare-list) from the level's
4_cts.odb. pep_chip holds 66 clusters of spare cells, 660 cells without
their ties,
listed below with the centre of each cluster in die coordinates and the unit
that owns most of the logic within 100 um of it.

======= ========== ========== ===== ===============================
Cluster x (um)     y (um)     Cells Region
======= ========== ========== ===== ===============================
03      1236.7     582.1      10    ``u_core/u_mbist``
13      1252.1     808.9      10    ``u_core/u_mbist``
14      1416.7     824.0      10    ``u_core/u_mbist``
15      1614.0     835.4      10    ``u_core/u_mbist``
18      2247.1     786.2      10    ``u_core/u_mbist``
55      1615.0     1360.8     10    ``u_core/u_merge/u_dispatch``
25      1241.0     1009.3     10    ``u_core/u_merge/u_leaf_2``
26      1424.9     994.1      10    ``u_core/u_merge/u_leaf_3``
27      1623.1     986.6      10    ``u_core/u_merge/u_leaf_4``
28      1807.4     986.6      10    ``u_core/u_merge/u_leaf_4``
30      2190.5     1024.4     10    ``u_core/u_merge/u_leaf_6``
23      845.0      1024.4     10    ``u_core/u_merge/u_node_0``
24      1039.0     1024.4     10    ``u_core/u_merge/u_node_0``
36      845.5      1179.4     10    ``u_core/u_merge/u_node_0``
37      1031.3     1175.6     10    ``u_core/u_merge/u_node_0``
38      1228.6     1175.6     10    ``u_core/u_merge/u_node_0``
21      449.0      1016.8     10    ``u_core/u_merge/u_node_1``
22      643.9      1028.2     10    ``u_core/u_merge/u_node_1``
34      456.2      1179.4     10    ``u_core/u_merge/u_node_1``
35      646.8      1183.1     10    ``u_core/u_merge/u_node_1``
47      386.2      1315.4     10    ``u_core/u_merge/u_node_1``
31      2393.0     1028.2     10    ``u_core/u_merge/u_node_2``
32      2590.3     1024.4     10    ``u_core/u_merge/u_node_2``
33      2785.7     1005.5     10    ``u_core/u_merge/u_node_2``
44      2395.0     1179.4     10    ``u_core/u_merge/u_node_2``
45      2588.9     1179.4     10    ``u_core/u_merge/u_node_2``
29      1998.0     1009.3     10    ``u_core/u_merge/u_node_3``
41      1819.9     1183.1     10    ``u_core/u_merge/u_node_3``
43      2200.6     1175.6     10    ``u_core/u_merge/u_node_3``
46      2776.6     1179.4     10    ``u_core/u_merge/u_node_3``
61      2706.5     1319.2     10    ``u_core/u_merge/u_node_3``
62      2860.1     1311.7     10    ``u_core/u_merge/u_node_3``
48      550.8      1326.8     10    ``u_core/u_merge/u_node_4``
49      691.4      1334.3     10    ``u_core/u_merge/u_node_4``
50      835.4      1304.1     10    ``u_core/u_merge/u_node_4``
51      976.1      1315.4     10    ``u_core/u_merge/u_node_4``
52      1116.7     1323.0     10    ``u_core/u_merge/u_node_4``
42      2003.8     1179.4     10    ``u_core/u_merge/u_node_5``
57      1972.1     1338.1     10    ``u_core/u_merge/u_node_5``
54      1433.5     1353.2     10    ``u_core/u_merge/u_node_6``
63      1452.2     1500.7     10    ``u_core/u_merge/u_node_6``
64      1612.6     1496.9     10    ``u_core/u_merge/u_node_6``
65      1800.7     1512.0     10    ``u_core/u_merge/u_node_6``
56      1796.9     1345.7     10    ``u_core/u_out``
58      2152.1     1323.0     10    ``u_core/u_out``
59      2320.1     1319.2     10    ``u_core/u_out``
60      2480.9     1330.6     10    ``u_core/u_out``
53      1285.2     1330.6     10    ``u_core/u_port_a``
00      537.4      570.8      10    ``u_core/u_port_a/g_channel\[0\]``
02      1015.4     608.6      10    ``u_core/u_port_a/g_channel\[0\]``
09      437.0      797.6      10    ``u_core/u_port_a/g_channel\[1\]``
01      718.8      593.5      10    ``u_core/u_port_a/u_rx``
10      699.6      797.6      10    ``u_core/u_port_a/u_rx``
11      942.0      793.8      10    ``u_core/u_port_a/u_rx``
12      1087.0     771.1      10    ``u_core/u_port_a/u_rx``
04      1779.1     563.2      10    ``u_core/u_port_b/g_channel\[0\]``
05      1935.1     567.0      10    ``u_core/u_port_b/g_channel\[0\]``
06      2078.2     604.8      10    ``u_core/u_port_b/g_channel\[1\]``
07      2561.5     563.2      10    ``u_core/u_port_b/g_channel\[1\]``
08      2707.4     563.2      10    ``u_core/u_port_b/g_channel\[1\]``
19      2508.7     805.1      10    ``u_core/u_port_b/g_channel\[3\]``
20      2792.4     801.4      10    ``u_core/u_port_b/g_channel\[3\]``
16      1820.4     835.4      10    ``u_core/u_port_b/u_rx``
17      1980.2     812.7      10    ``u_core/u_port_b/u_rx``
39      1430.2     1171.8     10    ``u_core/u_reg_hub``
40      1621.7     1175.6     10    ``u_core/u_reg_hub``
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
03      580.1      113.4      10    ``u_finder``
04      742.8      113.4      10    ``u_finder``
05      896.4      128.5      10    ``u_finder``
09      715.4      253.3      10    ``u_finder``
10      917.5      268.4      10    ``u_finder``
06      117.4      257.0      10    ``u_histogram``
07      319.4      253.3      10    ``u_histogram``
08      509.0      253.3      10    ``u_mbist``
01      242.6      98.3       10    ``u_record``
02      416.9      102.1      10    ``u_regs``
00      99.1       102.1      10    ``u_window``
======= ========== ========== ===== ===============================
