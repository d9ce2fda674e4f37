// Tap distances along and across the edge, the weight table and the reciprocal of the weight sum.
module edi_weights (
  input  logic               core_clk,
  input  logic               scan_en,
  input  logic [11:0]        fx,              // held for clocks 3 to 6
  input  logic [11:0]        fy,
  input  logic [1:0]         direction,       // clock 6
  input  logic [2:0]         stretch,
  input  logic [10:3]        sample_at,       // sample in clock 3 to 10
  output logic [11:0][9:0]   weights,         // held for clocks 9 to 12
  output logic [11:0]        reciprocal,      // held for clocks 11 to 14
  output logic [3:0]         shift
);

  // TAP OFFSETS
  localparam int DX [12] = '{0, 1, -1, 0, 1, 2, -1, 0, 1, 2, 0, 1};
  localparam int DY [12] = '{-1, -1, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2};

  // CLOCK 3: SCALED SUM AND DIFFERENCE OF FX AND FY
  // Both diagonal offsets are 4096 k -/+ (fx +/- fy), so 181 (fx + fy) and
  // 181 (fx - fy) are formed once and the multiples of 4096 are added after
  // the divide by 256, where they become multiples of 2896.
  logic [12:0]        sum_fxy;
  logic signed [12:0] diff_fxy;
  logic [20:0]        sum_scaled;
  logic signed [20:0] diff_scaled;
  logic               stage3_clk;
  logic [12:0]        sum_floor_q;      // floor(181 (fx + fy) / 256)
  logic               sum_frac_q;       // the divide left a remainder
  logic               sum_high_q;       // fx + fy >= 4096
  logic signed [12:0] diff_floor_q;
  logic               diff_frac_q;
  logic               diff_negative_q;
  logic [12:0]        near_x_q;         // 4096 - fx
  logic [12:0]        near_y_q;

  assign sum_fxy     = 13'(fx) + 13'(fy);
  assign diff_fxy    = signed'(13'(fx)) - signed'(13'(fy));
  assign sum_scaled  = 21'(sum_fxy) * 21'd181;
  assign diff_scaled = 21'(diff_fxy) * 21'sd181;

  edi_clock_gate u_stage3_gate (
    .clk      (core_clk),
    .enable   (sample_at[3]),
    .scan_en  (scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    sum_floor_q     <= sum_scaled[20:8];
    sum_frac_q      <= |sum_scaled[7:0];
    sum_high_q      <= sum_fxy[12];
    diff_floor_q    <= diff_scaled[20:8];
    diff_frac_q     <= |diff_scaled[7:0];
    diff_negative_q <= diff_fxy[12];
    near_x_q        <= 13'd4096 - 13'(fx);
    near_y_q        <= 13'd4096 - 13'(fy);
  end

  // CLOCK 4: DIAGONAL OFFSETS
  // sum_diag[k + 1] is (abs(ox + oy) * 181) >> 8 for dx + dy = k, and
  // diff_diag[k + 2] the same of abs(ox - oy) for dx - dy = k.
  logic [4:0][13:0] sum_diag;
  logic [4:0][13:0] diff_diag;
  logic [13:0]      sum_floor;
  logic [13:0]      sum_ceil_neg;     // -ceil(181 (fx + fy) / 256)
  logic [13:0]      diff_floor;
  logic [13:0]      diff_ceil_neg;
  logic             stage4_clk;
  logic [4:0][13:0] sum_diag_q;
  logic [4:0][13:0] diff_diag_q;

  assign sum_floor     = 14'(sum_floor_q);
  assign sum_ceil_neg  = ~sum_floor + 14'(!sum_frac_q);
  assign diff_floor    = 14'(diff_floor_q);
  assign diff_ceil_neg = ~diff_floor + 14'(!diff_frac_q);

  assign sum_diag[0]  = 14'd2896 + sum_floor;
  assign sum_diag[1]  = sum_floor;
  assign sum_diag[2]  = sum_high_q ? sum_floor - 14'd2896 : 14'd2896 + sum_ceil_neg;
  assign sum_diag[3]  = 14'd5792 + sum_ceil_neg;
  assign sum_diag[4]  = 14'd8688 + sum_ceil_neg;
  assign diff_diag[0] = 14'd5792 + diff_floor;
  assign diff_diag[1] = 14'd2896 + diff_floor;
  assign diff_diag[2] = diff_negative_q ? diff_ceil_neg : diff_floor;
  assign diff_diag[3] = 14'd2896 + diff_ceil_neg;
  assign diff_diag[4] = 14'd5792 + diff_ceil_neg;

  edi_clock_gate u_stage4_gate (
    .clk      (core_clk),
    .enable   (sample_at[4]),
    .scan_en  (scan_en),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    sum_diag_q  <= sum_diag;
    diff_diag_q <= diff_diag;
  end

  // CLOCK 6: OFFSETS OF THE CHOSEN DIRECTION, STRETCH ALONG THE EDGE
  // abs(ox) for dx = -1 to 2 is 4096 + fx, fx, 4096 - fx and 8192 - fx.
  logic [3:0][13:0]  x_offset;
  logic [3:0][13:0]  y_offset;
  logic [3:0]        stretch_factor;  // (16 - 2 s) / 2
  logic [11:0][13:0] along;
  logic [11:0][13:0] across;
  logic              stage6_clk;
  logic [11:0][13:0] along_q;         // stretched
  logic [11:0][13:0] across_q;

  assign x_offset[0] = {2'b01, fx};
  assign x_offset[1] = {2'b00, fx};
  assign x_offset[2] = 14'(near_x_q);
  assign x_offset[3] = 14'(near_x_q) + 14'd4096;
  assign y_offset[0] = {2'b01, fy};
  assign y_offset[1] = {2'b00, fy};
  assign y_offset[2] = 14'(near_y_q);
  assign y_offset[3] = 14'(near_y_q) + 14'd4096;

  assign stretch_factor = 4'd8 - 4'(stretch);

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      case (direction)
        2'd0: begin
          along[k]  = x_offset[DX[k] + 1];
          across[k] = y_offset[DY[k] + 1];
        end
        2'd1: begin
          along[k]  = y_offset[DY[k] + 1];
          across[k] = x_offset[DX[k] + 1];
        end
        2'd2: begin
          along[k]  = sum_diag_q[DX[k] + DY[k] + 1];
          across[k] = diff_diag_q[DX[k] - DY[k] + 2];
        end
        default: begin
          along[k]  = diff_diag_q[DX[k] - DY[k] + 2];
          across[k] = sum_diag_q[DX[k] + DY[k] + 1];
        end
      endcase
    end
  end

  edi_clock_gate u_stage6_gate (
    .clk      (core_clk),
    .enable   (sample_at[6]),
    .scan_en  (scan_en),
    .gated_clk(stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    for (int k = 0; k < 12; k++) begin
      along_q[k]  <= 14'((18'(along[k]) * 18'(stretch_factor)) >> 3);
      across_q[k] <= across[k];
    end
  end

  // CLOCK 7: DISTANCES AND TABLE INDEXES
  // Both sums are formed while the comparison runs.
  logic [11:0][13:0] along_first;
  logic [11:0][13:0] across_first;
  logic [11:0][13:0] distance;
  logic              stage7_clk;
  logic [11:0][5:0]  index_q;

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      along_first[k]  = along_q[k] + (across_q[k] >> 1);
      across_first[k] = across_q[k] + (along_q[k] >> 1);
      distance[k]     = (along_q[k] >= across_q[k]) ? along_first[k] : across_first[k];
    end
  end

  edi_clock_gate u_stage7_gate (
    .clk      (core_clk),
    .enable   (sample_at[7]),
    .scan_en  (scan_en),
    .gated_clk(stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    for (int k = 0; k < 12; k++) begin
      index_q[k] <= distance[k][13] ? 6'd63 : distance[k][12:7];
    end
  end

  // CLOCK 8: WEIGHT TABLE
  localparam logic signed [9:0] WEIGHT_TABLE [64] = '{
     480,  477,  473,  467,  458,  448,  437,  423,
     409,  393,  376,  358,  340,  320,  301,  280,
     260,  239,  218,  197,  177,  157,  137,  118,
     100,   82,   66,   51,   37,   24,   13,    4,
      -4,  -10,  -16,  -21,  -25,  -28,  -31,  -33,
     -34,  -35,  -36,  -35,  -35,  -34,  -33,  -31,
     -29,  -27,  -25,  -22,  -20,  -17,  -15,  -12,
     -10,   -8,   -6,   -4,   -3,   -1,   -1,    0
  };

  logic stage8_clk;

  edi_clock_gate u_stage8_gate (
    .clk      (core_clk),
    .enable   (sample_at[8]),
    .scan_en  (scan_en),
    .gated_clk(stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    for (int k = 0; k < 12; k++) begin
      weights[k] <= WEIGHT_TABLE[index_q[k]];
    end
  end

  // CLOCK 9: WEIGHT SUM
  logic signed [13:0] weight_sum;
  logic               stage9_clk;
  logic signed [13:0] weight_sum_q;

  always_comb begin
    weight_sum = '0;
    for (int k = 0; k < 12; k++) begin
      weight_sum = weight_sum + 14'(signed'(weights[k]));
    end
  end

  edi_clock_gate u_stage9_gate (
    .clk      (core_clk),
    .enable   (sample_at[9]),
    .scan_en  (scan_en),
    .gated_clk(stage9_clk)
  );

  always_ff @(posedge stage9_clk) begin
    weight_sum_q <= weight_sum;
  end

  // CLOCK 10: RECIPROCAL TABLE
  // Nine index bits keep every flat channel exact. The entries lie between
  // 1025 and 2046, so bits 11 and 10 stay 0 and 1 as before.
  localparam logic [11:0] RECIPROCAL_TABLE [512] = '{
    2046, 2042, 2038, 2034, 2030, 2026, 2022, 2018,
    2015, 2011, 2007, 2003, 1999, 1995, 1992, 1988,
    1984, 1980, 1977, 1973, 1969, 1965, 1962, 1958,
    1954, 1951, 1947, 1944, 1940, 1936, 1933, 1929,
    1926, 1922, 1919, 1915, 1912, 1908, 1905, 1901,
    1898, 1894, 1891, 1888, 1884, 1881, 1877, 1874,
    1871, 1867, 1864, 1861, 1858, 1854, 1851, 1848,
    1844, 1841, 1838, 1835, 1832, 1828, 1825, 1822,
    1819, 1816, 1813, 1809, 1806, 1803, 1800, 1797,
    1794, 1791, 1788, 1785, 1782, 1779, 1776, 1773,
    1770, 1767, 1764, 1761, 1758, 1755, 1752, 1749,
    1746, 1743, 1740, 1737, 1735, 1732, 1729, 1726,
    1723, 1720, 1718, 1715, 1712, 1709, 1706, 1704,
    1701, 1698, 1695, 1693, 1690, 1687, 1684, 1682,
    1679, 1676, 1674, 1671, 1668, 1666, 1663, 1660,
    1658, 1655, 1653, 1650, 1647, 1645, 1642, 1640,
    1637, 1635, 1632, 1629, 1627, 1624, 1622, 1619,
    1617, 1614, 1612, 1609, 1607, 1605, 1602, 1600,
    1597, 1595, 1592, 1590, 1588, 1585, 1583, 1580,
    1578, 1576, 1573, 1571, 1569, 1566, 1564, 1562,
    1559, 1557, 1555, 1552, 1550, 1548, 1545, 1543,
    1541, 1539, 1536, 1534, 1532, 1530, 1527, 1525,
    1523, 1521, 1519, 1516, 1514, 1512, 1510, 1508,
    1505, 1503, 1501, 1499, 1497, 1495, 1493, 1491,
    1488, 1486, 1484, 1482, 1480, 1478, 1476, 1474,
    1472, 1470, 1468, 1466, 1463, 1461, 1459, 1457,
    1455, 1453, 1451, 1449, 1447, 1445, 1443, 1441,
    1439, 1437, 1435, 1433, 1432, 1430, 1428, 1426,
    1424, 1422, 1420, 1418, 1416, 1414, 1412, 1410,
    1408, 1407, 1405, 1403, 1401, 1399, 1397, 1395,
    1393, 1392, 1390, 1388, 1386, 1384, 1382, 1381,
    1379, 1377, 1375, 1373, 1372, 1370, 1368, 1366,
    1364, 1363, 1361, 1359, 1357, 1356, 1354, 1352,
    1350, 1349, 1347, 1345, 1343, 1342, 1340, 1338,
    1337, 1335, 1333, 1332, 1330, 1328, 1326, 1325,
    1323, 1321, 1320, 1318, 1316, 1315, 1313, 1312,
    1310, 1308, 1307, 1305, 1303, 1302, 1300, 1299,
    1297, 1295, 1294, 1292, 1291, 1289, 1287, 1286,
    1284, 1283, 1281, 1280, 1278, 1276, 1275, 1273,
    1272, 1270, 1269, 1267, 1266, 1264, 1263, 1261,
    1260, 1258, 1257, 1255, 1254, 1252, 1251, 1249,
    1248, 1246, 1245, 1243, 1242, 1240, 1239, 1237,
    1236, 1234, 1233, 1231, 1230, 1229, 1227, 1226,
    1224, 1223, 1221, 1220, 1219, 1217, 1216, 1214,
    1213, 1212, 1210, 1209, 1207, 1206, 1205, 1203,
    1202, 1200, 1199, 1198, 1196, 1195, 1194, 1192,
    1191, 1190, 1188, 1187, 1186, 1184, 1183, 1181,
    1180, 1179, 1178, 1176, 1175, 1174, 1172, 1171,
    1170, 1168, 1167, 1166, 1164, 1163, 1162, 1161,
    1159, 1158, 1157, 1155, 1154, 1153, 1152, 1150,
    1149, 1148, 1147, 1145, 1144, 1143, 1142, 1140,
    1139, 1138, 1137, 1135, 1134, 1133, 1132, 1131,
    1129, 1128, 1127, 1126, 1124, 1123, 1122, 1121,
    1120, 1118, 1117, 1116, 1115, 1114, 1113, 1111,
    1110, 1109, 1108, 1107, 1106, 1104, 1103, 1102,
    1101, 1100, 1099, 1097, 1096, 1095, 1094, 1093,
    1092, 1091, 1089, 1088, 1087, 1086, 1085, 1084,
    1083, 1082, 1080, 1079, 1078, 1077, 1076, 1075,
    1074, 1073, 1072, 1071, 1069, 1068, 1067, 1066,
    1065, 1064, 1063, 1062, 1061, 1060, 1059, 1058,
    1056, 1055, 1054, 1053, 1052, 1051, 1050, 1049,
    1048, 1047, 1046, 1045, 1044, 1043, 1042, 1041,
    1040, 1039, 1038, 1037, 1036, 1035, 1034, 1033,
    1032, 1031, 1030, 1029, 1028, 1027, 1026, 1025
  };

  logic [12:0] divisor;
  logic [3:0]  leading;
  logic [12:0] normalized;
  logic        stage10_clk;

  // A weight sum below 1 is taken as 1.
  assign divisor = (weight_sum_q < 14'sd1) ? 13'd1 : 13'(weight_sum_q);

  always_comb begin
    leading = '0;
    for (int i = 1; i < 13; i++) begin
      if (divisor[i]) begin
        leading = 4'(i);
      end
    end
  end

  assign normalized = divisor << (4'd12 - leading);

  edi_clock_gate u_stage10_gate (
    .clk      (core_clk),
    .enable   (sample_at[10]),
    .scan_en  (scan_en),
    .gated_clk(stage10_clk)
  );

  always_ff @(posedge stage10_clk) begin
    reciprocal <= RECIPROCAL_TABLE[normalized[11:3]];
    shift      <= leading;
  end

endmodule
