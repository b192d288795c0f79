# Written by flow/scripts/power_sources.tcl from the power grid of the base outline
[power.sources]
VDD = [
    ["met4", 1009.700, 0.150],
    ["met4", 1009.700, 2069.770],
    ["met4", 1036.840, 0.150],
    ["met4", 1036.840, 2069.770],
    ["met4", 1063.980, 0.150],
    ["met4", 1063.980, 2069.770],
    ["met4", 1091.120, 0.150],
    ["met4", 1091.120, 2069.770],
    ["met4", 1118.260, 0.150],
    ["met4", 1118.260, 2069.770],
    ["met4", 114.080, 0.150],
    ["met4", 114.080, 2069.770],
    ["met4", 1145.400, 0.150],
    ["met4", 1145.400, 2069.770],
    ["met4", 1172.540, 0.150],
    ["met4", 1172.540, 2069.770],
    ["met4", 1199.680, 0.150],
    ["met4", 1199.680, 2069.770],
    ["met4", 1226.820, 0.150],
    ["met4", 1226.820, 2069.770],
    ["met4", 1253.960, 0.150],
    ["met4", 1253.960, 2069.770],
    ["met4", 1281.100, 0.150],
    ["met4", 1281.100, 2069.770],
    ["met4", 1308.240, 0.150],
    ["met4", 1308.240, 2069.770],
    ["met4", 1335.380, 0.150],
    ["met4", 1335.380, 2069.770],
    ["met4", 1362.520, 0.150],
    ["met4", 1362.520, 2069.770],
    ["met4", 1389.660, 0.150],
    ["met4", 1389.660, 2069.770],
    ["met4", 141.220, 0.150],
    ["met4", 141.220, 2069.770],
    ["met4", 1416.800, 0.150],
    ["met4", 1416.800, 2069.770],
    ["met4", 1443.940, 0.150],
    ["met4", 1443.940, 2069.770],
    ["met4", 1471.080, 0.150],
    ["met4", 1471.080, 2069.770],
    ["met4", 1498.220, 0.150],
    ["met4", 1498.220, 2069.770],
    ["met4", 1525.360, 0.150],
    ["met4", 1525.360, 2069.770],
    ["met4", 1552.500, 0.150],
    ["met4", 1552.500, 2069.770],
    ["met4", 1579.640, 0.150],
    ["met4", 1579.640, 2069.770],
    ["met4", 1606.780, 0.150],
    ["met4", 1606.780, 2069.770],
    ["met4", 1633.920, 0.150],
    ["met4", 1633.920, 2069.770],
    ["met4", 168.360, 0.150],
    ["met4", 168.360, 2069.770],
    ["met4", 195.500, 0.150],
    ["met4", 195.500, 2069.770],
    ["met4", 222.640, 0.150],
    ["met4", 222.640, 2069.770],
    ["met4", 249.780, 0.150],
    ["met4", 249.780, 2069.770],
    ["met4", 276.920, 0.150],
    ["met4", 276.920, 2069.770],
    ["met4", 304.060, 0.150],
    ["met4", 304.060, 2069.770],
    ["met4", 32.660, 0.150],
    ["met4", 32.660, 2069.770],
    ["met4", 331.200, 0.150],
    ["met4", 331.200, 2069.770],
    ["met4", 358.340, 0.150],
    ["met4", 358.340, 2069.770],
    ["met4", 385.480, 0.150],
    ["met4", 385.480, 2069.770],
    ["met4", 412.620, 0.150],
    ["met4", 412.620, 2069.770],
    ["met4", 439.760, 0.150],
    ["met4", 439.760, 2069.770],
    ["met4", 466.900, 0.150],
    ["met4", 466.900, 2069.770],
    ["met4", 494.040, 0.150],
    ["met4", 494.040, 2069.770],
    ["met4", 521.180, 0.150],
    ["met4", 521.180, 2069.770],
    ["met4", 548.320, 0.150],
    ["met4", 548.320, 2069.770],
    ["met4", 575.460, 0.150],
    ["met4", 575.460, 2069.770],
    ["met4", 59.800, 0.150],
    ["met4", 59.800, 2069.770],
    ["met4", 602.600, 0.150],
    ["met4", 602.600, 2069.770],
    ["met4", 629.740, 0.150],
    ["met4", 629.740, 2069.770],
    ["met4", 656.880, 0.150],
    ["met4", 656.880, 2069.770],
    ["met4", 684.020, 0.150],
    ["met4", 684.020, 2069.770],
    ["met4", 711.160, 0.150],
    ["met4", 711.160, 2069.770],
    ["met4", 738.300, 0.150],
    ["met4", 738.300, 2069.770],
    ["met4", 765.440, 0.150],
    ["met4", 765.440, 2069.770],
    ["met4", 792.580, 0.150],
    ["met4", 792.580, 2069.770],
    ["met4", 819.720, 0.150],
    ["met4", 819.720, 2069.770],
    ["met4", 846.860, 0.150],
    ["met4", 846.860, 2069.770],
    ["met4", 86.940, 0.150],
    ["met4", 86.940, 2069.770],
    ["met4", 874.000, 0.150],
    ["met4", 874.000, 2069.770],
    ["met4", 901.140, 0.150],
    ["met4", 901.140, 2069.770],
    ["met4", 928.280, 0.150],
    ["met4", 928.280, 2069.770],
    ["met4", 955.420, 0.150],
    ["met4", 955.420, 2069.770],
    ["met4", 982.560, 0.150],
    ["met4", 982.560, 2069.770],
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
    ["met5", 1656.120, 1011.840],
    ["met5", 1656.120, 1039.040],
    ["met5", 1656.120, 1066.240],
    ["met5", 1656.120, 1093.440],
    ["met5", 1656.120, 1120.640],
    ["met5", 1656.120, 114.240],
    ["met5", 1656.120, 1147.840],
    ["met5", 1656.120, 1175.040],
    ["met5", 1656.120, 1202.240],
    ["met5", 1656.120, 1229.440],
    ["met5", 1656.120, 1256.640],
    ["met5", 1656.120, 1283.840],
    ["met5", 1656.120, 1311.040],
    ["met5", 1656.120, 1338.240],
    ["met5", 1656.120, 1365.440],
    ["met5", 1656.120, 1392.640],
    ["met5", 1656.120, 141.440],
    ["met5", 1656.120, 1419.840],
    ["met5", 1656.120, 1447.040],
    ["met5", 1656.120, 1474.240],
    ["met5", 1656.120, 1501.440],
    ["met5", 1656.120, 1528.640],
    ["met5", 1656.120, 1555.840],
    ["met5", 1656.120, 1583.040],
    ["met5", 1656.120, 1610.240],
    ["met5", 1656.120, 1637.440],
    ["met5", 1656.120, 1664.640],
    ["met5", 1656.120, 168.640],
    ["met5", 1656.120, 1691.840],
    ["met5", 1656.120, 1719.040],
    ["met5", 1656.120, 1746.240],
    ["met5", 1656.120, 1773.440],
    ["met5", 1656.120, 1800.640],
    ["met5", 1656.120, 1827.840],
    ["met5", 1656.120, 1855.040],
    ["met5", 1656.120, 1882.240],
    ["met5", 1656.120, 1909.440],
    ["met5", 1656.120, 1936.640],
    ["met5", 1656.120, 195.840],
    ["met5", 1656.120, 1963.840],
    ["met5", 1656.120, 1991.040],
    ["met5", 1656.120, 2018.240],
    ["met5", 1656.120, 2045.440],
    ["met5", 1656.120, 223.040],
    ["met5", 1656.120, 250.240],
    ["met5", 1656.120, 277.440],
    ["met5", 1656.120, 304.640],
    ["met5", 1656.120, 32.640],
    ["met5", 1656.120, 331.840],
    ["met5", 1656.120, 359.040],
    ["met5", 1656.120, 386.240],
    ["met5", 1656.120, 413.440],
    ["met5", 1656.120, 440.640],
    ["met5", 1656.120, 467.840],
    ["met5", 1656.120, 495.040],
    ["met5", 1656.120, 522.240],
    ["met5", 1656.120, 549.440],
    ["met5", 1656.120, 576.640],
    ["met5", 1656.120, 59.840],
    ["met5", 1656.120, 603.840],
    ["met5", 1656.120, 631.040],
    ["met5", 1656.120, 658.240],
    ["met5", 1656.120, 685.440],
    ["met5", 1656.120, 712.640],
    ["met5", 1656.120, 739.840],
    ["met5", 1656.120, 767.040],
    ["met5", 1656.120, 794.240],
    ["met5", 1656.120, 821.440],
    ["met5", 1656.120, 848.640],
    ["met5", 1656.120, 87.040],
    ["met5", 1656.120, 875.840],
    ["met5", 1656.120, 903.040],
    ["met5", 1656.120, 930.240],
    ["met5", 1656.120, 957.440],
    ["met5", 1656.120, 984.640],
]
VSS = [
    ["met4", 100.510, 0.150],
    ["met4", 100.510, 2069.770],
    ["met4", 1023.270, 0.150],
    ["met4", 1023.270, 2069.770],
    ["met4", 1050.410, 0.150],
    ["met4", 1050.410, 2069.770],
    ["met4", 1077.550, 0.150],
    ["met4", 1077.550, 2069.770],
    ["met4", 1104.690, 0.150],
    ["met4", 1104.690, 2069.770],
    ["met4", 1131.830, 0.150],
    ["met4", 1131.830, 2069.770],
    ["met4", 1158.970, 0.150],
    ["met4", 1158.970, 2069.770],
    ["met4", 1186.110, 0.150],
    ["met4", 1186.110, 2069.770],
    ["met4", 1213.250, 0.150],
    ["met4", 1213.250, 2069.770],
    ["met4", 1240.390, 0.150],
    ["met4", 1240.390, 2069.770],
    ["met4", 1267.530, 0.150],
    ["met4", 1267.530, 2069.770],
    ["met4", 127.650, 0.150],
    ["met4", 127.650, 2069.770],
    ["met4", 1294.670, 0.150],
    ["met4", 1294.670, 2069.770],
    ["met4", 1321.810, 0.150],
    ["met4", 1321.810, 2069.770],
    ["met4", 1348.950, 0.150],
    ["met4", 1348.950, 2069.770],
    ["met4", 1376.090, 0.150],
    ["met4", 1376.090, 2069.770],
    ["met4", 1403.230, 0.150],
    ["met4", 1403.230, 2069.770],
    ["met4", 1430.370, 0.150],
    ["met4", 1430.370, 2069.770],
    ["met4", 1457.510, 0.150],
    ["met4", 1457.510, 2069.770],
    ["met4", 1484.650, 0.150],
    ["met4", 1484.650, 2069.770],
    ["met4", 1511.790, 0.150],
    ["met4", 1511.790, 2069.770],
    ["met4", 1538.930, 0.150],
    ["met4", 1538.930, 2069.770],
    ["met4", 154.790, 0.150],
    ["met4", 154.790, 2069.770],
    ["met4", 1566.070, 0.150],
    ["met4", 1566.070, 2069.770],
    ["met4", 1593.210, 0.150],
    ["met4", 1593.210, 2069.770],
    ["met4", 1620.350, 0.150],
    ["met4", 1620.350, 2069.770],
    ["met4", 1647.490, 0.150],
    ["met4", 1647.490, 2069.770],
    ["met4", 181.930, 0.150],
    ["met4", 181.930, 2069.770],
    ["met4", 19.090, 0.150],
    ["met4", 19.090, 2069.770],
    ["met4", 209.070, 0.150],
    ["met4", 209.070, 2069.770],
    ["met4", 236.210, 0.150],
    ["met4", 236.210, 2069.770],
    ["met4", 263.350, 0.150],
    ["met4", 263.350, 2069.770],
    ["met4", 290.490, 0.150],
    ["met4", 290.490, 2069.770],
    ["met4", 317.630, 0.150],
    ["met4", 317.630, 2069.770],
    ["met4", 344.770, 0.150],
    ["met4", 344.770, 2069.770],
    ["met4", 371.910, 0.150],
    ["met4", 371.910, 2069.770],
    ["met4", 399.050, 0.150],
    ["met4", 399.050, 2069.770],
    ["met4", 426.190, 0.150],
    ["met4", 426.190, 2069.770],
    ["met4", 453.330, 0.150],
    ["met4", 453.330, 2069.770],
    ["met4", 46.230, 0.150],
    ["met4", 46.230, 2069.770],
    ["met4", 480.470, 0.150],
    ["met4", 480.470, 2069.770],
    ["met4", 507.610, 0.150],
    ["met4", 507.610, 2069.770],
    ["met4", 534.750, 0.150],
    ["met4", 534.750, 2069.770],
    ["met4", 561.890, 0.150],
    ["met4", 561.890, 2069.770],
    ["met4", 589.030, 0.150],
    ["met4", 589.030, 2069.770],
    ["met4", 616.170, 0.150],
    ["met4", 616.170, 2069.770],
    ["met4", 643.310, 0.150],
    ["met4", 643.310, 2069.770],
    ["met4", 670.450, 0.150],
    ["met4", 670.450, 2069.770],
    ["met4", 697.590, 0.150],
    ["met4", 697.590, 2069.770],
    ["met4", 724.730, 0.150],
    ["met4", 724.730, 2069.770],
    ["met4", 73.370, 0.150],
    ["met4", 73.370, 2069.770],
    ["met4", 751.870, 0.150],
    ["met4", 751.870, 2069.770],
    ["met4", 779.010, 0.150],
    ["met4", 779.010, 2069.770],
    ["met4", 806.150, 0.150],
    ["met4", 806.150, 2069.770],
    ["met4", 833.290, 0.150],
    ["met4", 833.290, 2069.770],
    ["met4", 860.430, 0.150],
    ["met4", 860.430, 2069.770],
    ["met4", 887.570, 0.150],
    ["met4", 887.570, 2069.770],
    ["met4", 914.710, 0.150],
    ["met4", 914.710, 2069.770],
    ["met4", 941.850, 0.150],
    ["met4", 941.850, 2069.770],
    ["met4", 968.990, 0.150],
    ["met4", 968.990, 2069.770],
    ["met4", 996.130, 0.150],
    ["met4", 996.130, 2069.770],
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
    ["met5", 0.800, 2059.040],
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
    ["met5", 1656.120, 100.640],
    ["met5", 1656.120, 1025.440],
    ["met5", 1656.120, 1052.640],
    ["met5", 1656.120, 1079.840],
    ["met5", 1656.120, 1107.040],
    ["met5", 1656.120, 1134.240],
    ["met5", 1656.120, 1161.440],
    ["met5", 1656.120, 1188.640],
    ["met5", 1656.120, 1215.840],
    ["met5", 1656.120, 1243.040],
    ["met5", 1656.120, 127.840],
    ["met5", 1656.120, 1270.240],
    ["met5", 1656.120, 1297.440],
    ["met5", 1656.120, 1324.640],
    ["met5", 1656.120, 1351.840],
    ["met5", 1656.120, 1379.040],
    ["met5", 1656.120, 1406.240],
    ["met5", 1656.120, 1433.440],
    ["met5", 1656.120, 1460.640],
    ["met5", 1656.120, 1487.840],
    ["met5", 1656.120, 1515.040],
    ["met5", 1656.120, 1542.240],
    ["met5", 1656.120, 155.040],
    ["met5", 1656.120, 1569.440],
    ["met5", 1656.120, 1596.640],
    ["met5", 1656.120, 1623.840],
    ["met5", 1656.120, 1651.040],
    ["met5", 1656.120, 1678.240],
    ["met5", 1656.120, 1705.440],
    ["met5", 1656.120, 1732.640],
    ["met5", 1656.120, 1759.840],
    ["met5", 1656.120, 1787.040],
    ["met5", 1656.120, 1814.240],
    ["met5", 1656.120, 182.240],
    ["met5", 1656.120, 1841.440],
    ["met5", 1656.120, 1868.640],
    ["met5", 1656.120, 1895.840],
    ["met5", 1656.120, 19.040],
    ["met5", 1656.120, 1923.040],
    ["met5", 1656.120, 1950.240],
    ["met5", 1656.120, 1977.440],
    ["met5", 1656.120, 2004.640],
    ["met5", 1656.120, 2031.840],
    ["met5", 1656.120, 2059.040],
    ["met5", 1656.120, 209.440],
    ["met5", 1656.120, 236.640],
    ["met5", 1656.120, 263.840],
    ["met5", 1656.120, 291.040],
    ["met5", 1656.120, 318.240],
    ["met5", 1656.120, 345.440],
    ["met5", 1656.120, 372.640],
    ["met5", 1656.120, 399.840],
    ["met5", 1656.120, 427.040],
    ["met5", 1656.120, 454.240],
    ["met5", 1656.120, 46.240],
    ["met5", 1656.120, 481.440],
    ["met5", 1656.120, 508.640],
    ["met5", 1656.120, 535.840],
    ["met5", 1656.120, 563.040],
    ["met5", 1656.120, 590.240],
    ["met5", 1656.120, 617.440],
    ["met5", 1656.120, 644.640],
    ["met5", 1656.120, 671.840],
    ["met5", 1656.120, 699.040],
    ["met5", 1656.120, 726.240],
    ["met5", 1656.120, 73.440],
    ["met5", 1656.120, 753.440],
    ["met5", 1656.120, 780.640],
    ["met5", 1656.120, 807.840],
    ["met5", 1656.120, 835.040],
    ["met5", 1656.120, 862.240],
    ["met5", 1656.120, 889.440],
    ["met5", 1656.120, 916.640],
    ["met5", 1656.120, 943.840],
    ["met5", 1656.120, 971.040],
    ["met5", 1656.120, 998.240],
]
