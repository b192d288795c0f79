# Written by flow/scripts/power_sources.tcl from the power grid of the revb outline
[power.sources]
VDD = [
    ["met4", 1009.700, 0.150],
    ["met4", 1009.700, 2050.730],
    ["met4", 1036.840, 0.150],
    ["met4", 1036.840, 2050.730],
    ["met4", 1063.980, 0.150],
    ["met4", 1063.980, 2050.730],
    ["met4", 1091.120, 0.150],
    ["met4", 1091.120, 2050.730],
    ["met4", 1118.260, 0.150],
    ["met4", 1118.260, 2050.730],
    ["met4", 114.080, 0.150],
    ["met4", 114.080, 2050.730],
    ["met4", 1145.400, 0.150],
    ["met4", 1145.400, 2050.730],
    ["met4", 1172.540, 0.150],
    ["met4", 1172.540, 2050.730],
    ["met4", 1199.680, 0.150],
    ["met4", 1199.680, 2050.730],
    ["met4", 1226.820, 0.150],
    ["met4", 1226.820, 2050.730],
    ["met4", 1253.960, 0.150],
    ["met4", 1253.960, 2050.730],
    ["met4", 1281.100, 0.150],
    ["met4", 1281.100, 2050.730],
    ["met4", 1308.240, 0.150],
    ["met4", 1308.240, 2050.730],
    ["met4", 1335.380, 0.150],
    ["met4", 1335.380, 2050.730],
    ["met4", 1362.520, 0.150],
    ["met4", 1362.520, 2050.730],
    ["met4", 1389.660, 0.150],
    ["met4", 1389.660, 2050.730],
    ["met4", 141.220, 0.150],
    ["met4", 141.220, 2050.730],
    ["met4", 1416.800, 0.150],
    ["met4", 1416.800, 2050.730],
    ["met4", 1443.940, 0.150],
    ["met4", 1443.940, 2050.730],
    ["met4", 1471.080, 0.150],
    ["met4", 1471.080, 2050.730],
    ["met4", 1498.220, 0.150],
    ["met4", 1498.220, 2050.730],
    ["met4", 1525.360, 0.150],
    ["met4", 1525.360, 2050.730],
    ["met4", 1552.500, 0.150],
    ["met4", 1552.500, 2050.730],
    ["met4", 168.360, 0.150],
    ["met4", 168.360, 2050.730],
    ["met4", 195.500, 0.150],
    ["met4", 195.500, 2050.730],
    ["met4", 222.640, 0.150],
    ["met4", 222.640, 2050.730],
    ["met4", 249.780, 0.150],
    ["met4", 249.780, 2050.730],
    ["met4", 276.920, 0.150],
    ["met4", 276.920, 2050.730],
    ["met4", 304.060, 0.150],
    ["met4", 304.060, 2050.730],
    ["met4", 32.660, 0.150],
    ["met4", 32.660, 2050.730],
    ["met4", 331.200, 0.150],
    ["met4", 331.200, 2050.730],
    ["met4", 358.340, 0.150],
    ["met4", 358.340, 2050.730],
    ["met4", 385.480, 0.150],
    ["met4", 385.480, 2050.730],
    ["met4", 412.620, 0.150],
    ["met4", 412.620, 2050.730],
    ["met4", 439.760, 0.150],
    ["met4", 439.760, 2050.730],
    ["met4", 466.900, 0.150],
    ["met4", 466.900, 2050.730],
    ["met4", 494.040, 0.150],
    ["met4", 494.040, 2050.730],
    ["met4", 521.180, 0.150],
    ["met4", 521.180, 2050.730],
    ["met4", 548.320, 0.150],
    ["met4", 548.320, 2050.730],
    ["met4", 575.460, 0.150],
    ["met4", 575.460, 2050.730],
    ["met4", 59.800, 0.150],
    ["met4", 59.800, 2050.730],
    ["met4", 602.600, 0.150],
    ["met4", 602.600, 2050.730],
    ["met4", 629.740, 0.150],
    ["met4", 629.740, 2050.730],
    ["met4", 656.880, 0.150],
    ["met4", 656.880, 2050.730],
    ["met4", 684.020, 0.150],
    ["met4", 684.020, 2050.730],
    ["met4", 711.160, 0.150],
    ["met4", 711.160, 2050.730],
    ["met4", 738.300, 0.150],
    ["met4", 738.300, 2050.730],
    ["met4", 765.440, 0.150],
    ["met4", 765.440, 2050.730],
    ["met4", 792.580, 0.150],
    ["met4", 792.580, 2050.730],
    ["met4", 819.720, 0.150],
    ["met4", 819.720, 2050.730],
    ["met4", 846.860, 0.150],
    ["met4", 846.860, 2050.730],
    ["met4", 86.940, 0.150],
    ["met4", 86.940, 2050.730],
    ["met4", 874.000, 0.150],
    ["met4", 874.000, 2050.730],
    ["met4", 901.140, 0.150],
    ["met4", 901.140, 2050.730],
    ["met4", 928.280, 0.150],
    ["met4", 928.280, 2050.730],
    ["met4", 955.420, 0.150],
    ["met4", 955.420, 2050.730],
    ["met4", 982.560, 0.150],
    ["met4", 982.560, 2050.730],
    ["met5", 0.800, 1011.840],
    ["met5", 0.800, 1039.040],
    ["met5", 0.800, 1066.240],
    ["met5", 0.800, 1093.440],
    ["met5", 0.800, 1120.640],
    ["met5", 0.800, 114.240],
    ["met5", 0.800, 1147.840],
    ["met5", 0.800, 1175.040],
    ["met5", 0.800, 1202.240],
    ["met5", 0.800, 1229.440],
    ["met5", 0.800, 1256.640],
    ["met5", 0.800, 1283.840],
    ["met5", 0.800, 1311.040],
    ["met5", 0.800, 1338.240],
    ["met5", 0.800, 1365.440],
    ["met5", 0.800, 1392.640],
    ["met5", 0.800, 141.440],
    ["met5", 0.800, 1419.840],
    ["met5", 0.800, 1447.040],
    ["met5", 0.800, 1474.240],
    ["met5", 0.800, 1501.440],
    ["met5", 0.800, 1528.640],
    ["met5", 0.800, 1555.840],
    ["met5", 0.800, 1583.040],
    ["met5", 0.800, 1610.240],
    ["met5", 0.800, 1637.440],
    ["met5", 0.800, 1664.640],
    ["met5", 0.800, 168.640],
    ["met5", 0.800, 1691.840],
    ["met5", 0.800, 1719.040],
    ["met5", 0.800, 1746.240],
    ["met5", 0.800, 1773.440],
    ["met5", 0.800, 1800.640],
    ["met5", 0.800, 1827.840],
    ["met5", 0.800, 1855.040],
    ["met5", 0.800, 1882.240],
    ["met5", 0.800, 1909.440],
    ["met5", 0.800, 1936.640],
    ["met5", 0.800, 195.840],
    ["met5", 0.800, 1963.840],
    ["met5", 0.800, 1991.040],
    ["met5", 0.800, 2018.240],
    ["met5", 0.800, 2045.440],
    ["met5", 0.800, 223.040],
    ["met5", 0.800, 250.240],
    ["met5", 0.800, 277.440],
    ["met5", 0.800, 304.640],
    ["met5", 0.800, 32.640],
    ["met5", 0.800, 331.840],
    ["met5", 0.800, 359.040],
    ["met5", 0.800, 386.240],
    ["met5", 0.800, 413.440],
    ["met5", 0.800, 440.640],
    ["met5", 0.800, 467.840],
    ["met5", 0.800, 495.040],
    ["met5", 0.800, 522.240],
    ["met5", 0.800, 549.440],
    ["met5", 0.800, 576.640],
    ["met5", 0.800, 59.840],
    ["met5", 0.800, 603.840],
    ["met5", 0.800, 631.040],
    ["met5", 0.800, 658.240],
    ["met5", 0.800, 685.440],
    ["met5", 0.800, 712.640],
    ["met5", 0.800, 739.840],
    ["met5", 0.800, 767.040],
    ["met5", 0.800, 794.240],
    ["met5", 0.800, 821.440],
    ["met5", 0.800, 848.640],
    ["met5", 0.800, 87.040],
    ["met5", 0.800, 875.840],
    ["met5", 0.800, 903.040],
    ["met5", 0.800, 930.240],
    ["met5", 0.800, 957.440],
    ["met5", 0.800, 984.640],
    ["met5", 1581.600, 1011.840],
    ["met5", 1581.600, 1039.040],
    ["met5", 1581.600, 1066.240],
    ["met5", 1581.600, 1093.440],
    ["met5", 1581.600, 1120.640],
    ["met5", 1581.600, 114.240],
    ["met5", 1581.600, 1147.840],
    ["met5", 1581.600, 1175.040],
    ["met5", 1581.600, 1202.240],
    ["met5", 1581.600, 1229.440],
    ["met5", 1581.600, 1256.640],
    ["met5", 1581.600, 1283.840],
    ["met5", 1581.600, 1311.040],
    ["met5", 1581.600, 1338.240],
    ["met5", 1581.600, 1365.440],
    ["met5", 1581.600, 1392.640],
    ["met5", 1581.600, 141.440],
    ["met5", 1581.600, 1419.840],
    ["met5", 1581.600, 1447.040],
    ["met5", 1581.600, 1474.240],
    ["met5", 1581.600, 1501.440],
    ["met5", 1581.600, 1528.640],
    ["met5", 1581.600, 1555.840],
    ["met5", 1581.600, 1583.040],
    ["met5", 1581.600, 1610.240],
    ["met5", 1581.600, 1637.440],
    ["met5", 1581.600, 1664.640],
    ["met5", 1581.600, 168.640],
    ["met5", 1581.600, 1691.840],
    ["met5", 1581.600, 1719.040],
    ["met5", 1581.600, 1746.240],
    ["met5", 1581.600, 1773.440],
    ["met5", 1581.600, 1800.640],
    ["met5", 1581.600, 1827.840],
    ["met5", 1581.600, 1855.040],
    ["met5", 1581.600, 1882.240],
    ["met5", 1581.600, 1909.440],
    ["met5", 1581.600, 1936.640],
    ["met5", 1581.600, 195.840],
    ["met5", 1581.600, 1963.840],
    ["met5", 1581.600, 1991.040],
    ["met5", 1581.600, 2018.240],
    ["met5", 1581.600, 2045.440],
    ["met5", 1581.600, 223.040],
    ["met5", 1581.600, 250.240],
    ["met5", 1581.600, 277.440],
    ["met5", 1581.600, 304.640],
    ["met5", 1581.600, 32.640],
    ["met5", 1581.600, 331.840],
    ["met5", 1581.600, 359.040],
    ["met5", 1581.600, 386.240],
    ["met5", 1581.600, 413.440],
    ["met5", 1581.600, 440.640],
    ["met5", 1581.600, 467.840],
    ["met5", 1581.600, 495.040],
    ["met5", 1581.600, 522.240],
    ["met5", 1581.600, 549.440],
    ["met5", 1581.600, 576.640],
    ["met5", 1581.600, 59.840],
    ["met5", 1581.600, 603.840],
    ["met5", 1581.600, 631.040],
    ["met5", 1581.600, 658.240],
    ["met5", 1581.600, 685.440],
    ["met5", 1581.600, 712.640],
    ["met5", 1581.600, 739.840],
    ["met5", 1581.600, 767.040],
    ["met5", 1581.600, 794.240],
    ["met5", 1581.600, 821.440],
    ["met5", 1581.600, 848.640],
    ["met5", 1581.600, 87.040],
    ["met5", 1581.600, 875.840],
    ["met5", 1581.600, 903.040],
    ["met5", 1581.600, 930.240],
    ["met5", 1581.600, 957.440],
    ["met5", 1581.600, 984.640],
]
VSS = [
    ["met4", 100.510, 0.150],
    ["met4", 100.510, 2050.730],
    ["met4", 1023.270, 0.150],
    ["met4", 1023.270, 2050.730],
    ["met4", 1050.410, 0.150],
    ["met4", 1050.410, 2050.730],
    ["met4", 1077.550, 0.150],
    ["met4", 1077.550, 2050.730],
    ["met4", 1104.690, 0.150],
    ["met4", 1104.690, 2050.730],
    ["met4", 1131.830, 0.150],
    ["met4", 1131.830, 2050.730],
    ["met4", 1158.970, 0.150],
    ["met4", 1158.970, 2050.730],
    ["met4", 1186.110, 0.150],
    ["met4", 1186.110, 2050.730],
    ["met4", 1213.250, 0.150],
    ["met4", 1213.250, 2050.730],
    ["met4", 1240.390, 0.150],
    ["met4", 1240.390, 2050.730],
    ["met4", 1267.530, 0.150],
    ["met4", 1267.530, 2050.730],
    ["met4", 127.650, 0.150],
    ["met4", 127.650, 2050.730],
    ["met4", 1294.670, 0.150],
    ["met4", 1294.670, 2050.730],
    ["met4", 1321.810, 0.150],
    ["met4", 1321.810, 2050.730],
    ["met4", 1348.950, 0.150],
    ["met4", 1348.950, 2050.730],
    ["met4", 1376.090, 0.150],
    ["met4", 1376.090, 2050.730],
    ["met4", 1403.230, 0.150],
    ["met4", 1403.230, 2050.730],
    ["met4", 1430.370, 0.150],
    ["met4", 1430.370, 2050.730],
    ["met4", 1457.510, 0.150],
    ["met4", 1457.510, 2050.730],
    ["met4", 1484.650, 0.150],
    ["met4", 1484.650, 2050.730],
    ["met4", 1511.790, 0.150],
    ["met4", 1511.790, 2050.730],
    ["met4", 1538.930, 0.150],
    ["met4", 1538.930, 2050.730],
    ["met4", 154.790, 0.150],
    ["met4", 154.790, 2050.730],
    ["met4", 1566.070, 0.150],
    ["met4", 1566.070, 2050.730],
    ["met4", 181.930, 0.150],
    ["met4", 181.930, 2050.730],
    ["met4", 19.090, 0.150],
    ["met4", 19.090, 2050.730],
    ["met4", 209.070, 0.150],
    ["met4", 209.070, 2050.730],
    ["met4", 236.210, 0.150],
    ["met4", 236.210, 2050.730],
    ["met4", 263.350, 0.150],
    ["met4", 263.350, 2050.730],
    ["met4", 290.490, 0.150],
    ["met4", 290.490, 2050.730],
    ["met4", 317.630, 0.150],
    ["met4", 317.630, 2050.730],
    ["met4", 344.770, 0.150],
    ["met4", 344.770, 2050.730],
    ["met4", 371.910, 0.150],
    ["met4", 371.910, 2050.730],
    ["met4", 399.050, 0.150],
    ["met4", 399.050, 2050.730],
    ["met4", 426.190, 0.150],
    ["met4", 426.190, 2050.730],
    ["met4", 453.330, 0.150],
    ["met4", 453.330, 2050.730],
    ["met4", 46.230, 0.150],
    ["met4", 46.230, 2050.730],
    ["met4", 480.470, 0.150],
    ["met4", 480.470, 2050.730],
    ["met4", 507.610, 0.150],
    ["met4", 507.610, 2050.730],
    ["met4", 534.750, 0.150],
    ["met4", 534.750, 2050.730],
    ["met4", 561.890, 0.150],
    ["met4", 561.890, 2050.730],
    ["met4", 589.030, 0.150],
    ["met4", 589.030, 2050.730],
    ["met4", 616.170, 0.150],
    ["met4", 616.170, 2050.730],
    ["met4", 643.310, 0.150],
    ["met4", 643.310, 2050.730],
    ["met4", 670.450, 0.150],
    ["met4", 670.450, 2050.730],
    ["met4", 697.590, 0.150],
    ["met4", 697.590, 2050.730],
    ["met4", 724.730, 0.150],
    ["met4", 724.730, 2050.730],
    ["met4", 73.370, 0.150],
    ["met4", 73.370, 2050.730],
    ["met4", 751.870, 0.150],
    ["met4", 751.870, 2050.730],
    ["met4", 779.010, 0.150],
    ["met4", 779.010, 2050.730],
    ["met4", 806.150, 0.150],
    ["met4", 806.150, 2050.730],
    ["met4", 833.290, 0.150],
    ["met4", 833.290, 2050.730],
    ["met4", 860.430, 0.150],
    ["met4", 860.430, 2050.730],
    ["met4", 887.570, 0.150],
    ["met4", 887.570, 2050.730],
    ["met4", 914.710, 0.150],
    ["met4", 914.710, 2050.730],
    ["met4", 941.850, 0.150],
    ["met4", 941.850, 2050.730],
    ["met4", 968.990, 0.150],
    ["met4", 968.990, 2050.730],
    ["met4", 996.130, 0.150],
    ["met4", 996.130, 2050.730],
    ["met5", 0.800, 100.640],
    ["met5", 0.800, 1025.440],
    ["met5", 0.800, 1052.640],
    ["met5", 0.800, 1079.840],
    ["met5", 0.800, 1107.040],
    ["met5", 0.800, 1134.240],
    ["met5", 0.800, 1161.440],
    ["met5", 0.800, 1188.640],
    ["met5", 0.800, 1215.840],
    ["met5", 0.800, 1243.040],
    ["met5", 0.800, 127.840],
    ["met5", 0.800, 1270.240],
    ["met5", 0.800, 1297.440],
    ["met5", 0.800, 1324.640],
    ["met5", 0.800, 1351.840],
    ["met5", 0.800, 1379.040],
    ["met5", 0.800, 1406.240],
    ["met5", 0.800, 1433.440],
    ["met5", 0.800, 1460.640],
    ["met5", 0.800, 1487.840],
    ["met5", 0.800, 1515.040],
    ["met5", 0.800, 1542.240],
    ["met5", 0.800, 155.040],
    ["met5", 0.800, 1569.440],
    ["met5", 0.800, 1596.640],
    ["met5", 0.800, 1623.840],
    ["met5", 0.800, 1651.040],
    ["met5", 0.800, 1678.240],
    ["met5", 0.800, 1705.440],
    ["met5", 0.800, 1732.640],
    ["met5", 0.800, 1759.840],
    ["met5", 0.800, 1787.040],
    ["met5", 0.800, 1814.240],
    ["met5", 0.800, 182.240],
    ["met5", 0.800, 1841.440],
    ["met5", 0.800, 1868.640],
    ["met5", 0.800, 1895.840],
    ["met5", 0.800, 19.040],
    ["met5", 0.800, 1923.040],
    ["met5", 0.800, 1950.240],
    ["met5", 0.800, 1977.440],
    ["met5", 0.800, 2004.640],
    ["met5", 0.800, 2031.840],
    ["met5", 0.800, 209.440],
    ["met5", 0.800, 236.640],
    ["met5", 0.800, 263.840],
    ["met5", 0.800, 291.040],
    ["met5", 0.800, 318.240],
    ["met5", 0.800, 345.440],
    ["met5", 0.800, 372.640],
    ["met5", 0.800, 399.840],
    ["met5", 0.800, 427.040],
    ["met5", 0.800, 454.240],
    ["met5", 0.800, 46.240],
    ["met5", 0.800, 481.440],
    ["met5", 0.800, 508.640],
    ["met5", 0.800, 535.840],
    ["met5", 0.800, 563.040],
    ["met5", 0.800, 590.240],
    ["met5", 0.800, 617.440],
    ["met5", 0.800, 644.640],
    ["met5", 0.800, 671.840],
    ["met5", 0.800, 699.040],
    ["met5", 0.800, 726.240],
    ["met5", 0.800, 73.440],
    ["met5", 0.800, 753.440],
    ["met5", 0.800, 780.640],
    ["met5", 0.800, 807.840],
    ["met5", 0.800, 835.040],
    ["met5", 0.800, 862.240],
    ["met5", 0.800, 889.440],
    ["met5", 0.800, 916.640],
    ["met5", 0.800, 943.840],
    ["met5", 0.800, 971.040],
    ["met5", 0.800, 998.240],
    ["met5", 1581.600, 100.640],
    ["met5", 1581.600, 1025.440],
    ["met5", 1581.600, 1052.640],
    ["met5", 1581.600, 1079.840],
    ["met5", 1581.600, 1107.040],
    ["met5", 1581.600, 1134.240],
    ["met5", 1581.600, 1161.440],
    ["met5", 1581.600, 1188.640],
    ["met5", 1581.600, 1215.840],
    ["met5", 1581.600, 1243.040],
    ["met5", 1581.600, 127.840],
    ["met5", 1581.600, 1270.240],
    ["met5", 1581.600, 1297.440],
    ["met5", 1581.600, 1324.640],
    ["met5", 1581.600, 1351.840],
    ["met5", 1581.600, 1379.040],
    ["met5", 1581.600, 1406.240],
    ["met5", 1581.600, 1433.440],
    ["met5", 1581.600, 1460.640],
    ["met5", 1581.600, 1487.840],
    ["met5", 1581.600, 1515.040],
    ["met5", 1581.600, 1542.240],
    ["met5", 1581.600, 155.040],
    ["met5", 1581.600, 1569.440],
    ["met5", 1581.600, 1596.640],
    ["met5", 1581.600, 1623.840],
    ["met5", 1581.600, 1651.040],
    ["met5", 1581.600, 1678.240],
    ["met5", 1581.600, 1705.440],
    ["met5", 1581.600, 1732.640],
    ["met5", 1581.600, 1759.840],
    ["met5", 1581.600, 1787.040],
    ["met5", 1581.600, 1814.240],
    ["met5", 1581.600, 182.240],
    ["met5", 1581.600, 1841.440],
    ["met5", 1581.600, 1868.640],
    ["met5", 1581.600, 1895.840],
    ["met5", 1581.600, 19.040],
    ["met5", 1581.600, 1923.040],
    ["met5", 1581.600, 1950.240],
    ["met5", 1581.600, 1977.440],
    ["met5", 1581.600, 2004.640],
    ["met5", 1581.600, 2031.840],
    ["met5", 1581.600, 209.440],
    ["met5", 1581.600, 236.640],
    ["met5", 1581.600, 263.840],
    ["met5", 1581.600, 291.040],
    ["met5", 1581.600, 318.240],
    ["met5", 1581.600, 345.440],
    ["met5", 1581.600, 372.640],
    ["met5", 1581.600, 399.840],
    ["met5", 1581.600, 427.040],
    ["met5", 1581.600, 454.240],
    ["met5", 1581.600, 46.240],
    ["met5", 1581.600, 481.440],
    ["met5", 1581.600, 508.640],
    ["met5", 1581.600, 535.840],
    ["met5", 1581.600, 563.040],
    ["met5", 1581.600, 590.240],
    ["met5", 1581.600, 617.440],
    ["met5", 1581.600, 644.640],
    ["met5", 1581.600, 671.840],
    ["met5", 1581.600, 699.040],
    ["met5", 1581.600, 726.240],
    ["met5", 1581.600, 73.440],
    ["met5", 1581.600, 753.440],
    ["met5", 1581.600, 780.640],
    ["met5", 1581.600, 807.840],
    ["met5", 1581.600, 835.040],
    ["met5", 1581.600, 862.240],
    ["met5", 1581.600, 889.440],
    ["met5", 1581.600, 916.640],
    ["met5", 1581.600, 943.840],
    ["met5", 1581.600, 971.040],
    ["met5", 1581.600, 998.240],
]
