# Feed points of the supplies, written by flow/pdn.tcl and copied here by make power-sources
[power]
sources.VPWR = [["met5", 11.12, 1479.68], ["met5", 2247.02, 1479.68], ["met5", 11.12, 1452.48], ["met5", 2247.02, 1452.48], ["met5", 11.12, 1425.28], ["met5", 2247.02, 1425.28], ["met5", 11.12, 1398.08], ["met5", 2247.02, 1398.08], ["met5", 11.12, 1370.88], ["met5", 2247.02, 1370.88], ["met5", 11.12, 1343.68], ["met5", 2247.02, 1343.68], ["met5", 11.12, 1316.48], ["met5", 2247.02, 1316.48], ["met5", 11.12, 1289.28], ["met5", 2247.02, 1289.28], ["met5", 11.12, 1262.08], ["met5", 2247.02, 1262.08], ["met5", 11.12, 1234.88], ["met5", 2247.02, 1234.88], ["met5", 11.12, 1207.68], ["met5", 2247.02, 1207.68], ["met5", 11.12, 1180.48], ["met5", 2247.02, 1180.48], ["met5", 11.12, 1153.28], ["met5", 2247.02, 1153.28], ["met5", 11.12, 1126.08], ["met5", 2247.02, 1126.08], ["met5", 11.12, 1098.88], ["met5", 2247.02, 1098.88], ["met5", 11.12, 1071.68], ["met5", 2247.02, 1071.68], ["met5", 11.12, 1044.48], ["met5", 2247.02, 1044.48], ["met5", 11.12, 1017.28], ["met5", 2247.02, 1017.28], ["met5", 11.12, 990.08], ["met5", 2247.02, 990.08], ["met5", 11.12, 962.88], ["met5", 2247.02, 962.88], ["met5", 11.12, 935.68], ["met5", 2247.02, 935.68], ["met5", 11.12, 908.48], ["met5", 2247.02, 908.48], ["met5", 11.12, 881.28], ["met5", 2247.02, 881.28], ["met5", 11.12, 854.08], ["met5", 2247.02, 854.08], ["met5", 11.12, 826.88], ["met5", 2247.02, 826.88], ["met5", 11.12, 799.68], ["met5", 2247.02, 799.68], ["met5", 11.12, 772.48], ["met5", 2247.02, 772.48], ["met5", 11.12, 745.28], ["met5", 2247.02, 745.28], ["met5", 11.12, 718.08], ["met5", 2247.02, 718.08], ["met5", 11.12, 690.88], ["met5", 2247.02, 690.88], ["met5", 11.12, 663.68], ["met5", 2247.02, 663.68], ["met5", 11.12, 636.48], ["met5", 2247.02, 636.48], ["met5", 11.12, 609.28], ["met5", 2247.02, 609.28], ["met5", 11.12, 582.08], ["met5", 2247.02, 582.08], ["met5", 11.12, 554.88], ["met5", 2247.02, 554.88], ["met5", 11.12, 527.68], ["met5", 2247.02, 527.68], ["met5", 11.12, 500.48], ["met5", 2247.02, 500.48], ["met5", 11.12, 473.28], ["met5", 2247.02, 473.28], ["met5", 11.12, 446.08], ["met5", 2247.02, 446.08], ["met5", 11.12, 418.88], ["met5", 2247.02, 418.88], ["met5", 11.12, 391.68], ["met5", 2247.02, 391.68], ["met5", 11.12, 364.48], ["met5", 2247.02, 364.48], ["met5", 11.12, 337.28], ["met5", 2247.02, 337.28], ["met5", 11.12, 310.08], ["met5", 2247.02, 310.08], ["met5", 11.12, 282.88], ["met5", 2247.02, 282.88], ["met5", 11.12, 255.68], ["met5", 2247.02, 255.68], ["met5", 11.12, 228.48], ["met5", 2247.02, 228.48], ["met5", 11.12, 201.28], ["met5", 2247.02, 201.28], ["met5", 11.12, 174.08], ["met5", 2247.02, 174.08], ["met5", 11.12, 146.88], ["met5", 2247.02, 146.88], ["met5", 11.12, 119.68], ["met5", 2247.02, 119.68], ["met5", 11.12, 92.48], ["met5", 2247.02, 92.48], ["met5", 11.12, 65.28], ["met5", 2247.02, 65.28], ["met5", 11.12, 38.08], ["met5", 2247.02, 38.08]]
sources.VGND = [["met5", 11.12, 1493.28], ["met5", 2247.02, 1493.28], ["met5", 11.12, 1466.08], ["met5", 2247.02, 1466.08], ["met5", 11.12, 1438.88], ["met5", 2247.02, 1438.88], ["met5", 11.12, 1411.68], ["met5", 2247.02, 1411.68], ["met5", 11.12, 1384.48], ["met5", 2247.02, 1384.48], ["met5", 11.12, 1357.28], ["met5", 2247.02, 1357.28], ["met5", 11.12, 1330.08], ["met5", 2247.02, 1330.08], ["met5", 11.12, 1302.88], ["met5", 2247.02, 1302.88], ["met5", 11.12, 1275.68], ["met5", 2247.02, 1275.68], ["met5", 11.12, 1248.48], ["met5", 2247.02, 1248.48], ["met5", 11.12, 1221.28], ["met5", 2247.02, 1221.28], ["met5", 11.12, 1194.08], ["met5", 2247.02, 1194.08], ["met5", 11.12, 1166.88], ["met5", 2247.02, 1166.88], ["met5", 11.12, 1139.68], ["met5", 2247.02, 1139.68], ["met5", 11.12, 1112.48], ["met5", 2247.02, 1112.48], ["met5", 11.12, 1085.28], ["met5", 2247.02, 1085.28], ["met5", 11.12, 1058.08], ["met5", 2247.02, 1058.08], ["met5", 11.12, 1030.88], ["met5", 2247.02, 1030.88], ["met5", 11.12, 1003.68], ["met5", 2247.02, 1003.68], ["met5", 11.12, 976.48], ["met5", 2247.02, 976.48], ["met5", 11.12, 949.28], ["met5", 2247.02, 949.28], ["met5", 11.12, 922.08], ["met5", 2247.02, 922.08], ["met5", 11.12, 894.88], ["met5", 2247.02, 894.88], ["met5", 11.12, 867.68], ["met5", 2247.02, 867.68], ["met5", 11.12, 840.48], ["met5", 2247.02, 840.48], ["met5", 11.12, 813.28], ["met5", 2247.02, 813.28], ["met5", 11.12, 786.08], ["met5", 2247.02, 786.08], ["met5", 11.12, 758.88], ["met5", 2247.02, 758.88], ["met5", 11.12, 731.68], ["met5", 2247.02, 731.68], ["met5", 11.12, 704.48], ["met5", 2247.02, 704.48], ["met5", 11.12, 677.28], ["met5", 2247.02, 677.28], ["met5", 11.12, 650.08], ["met5", 2247.02, 650.08], ["met5", 11.12, 622.88], ["met5", 2247.02, 622.88], ["met5", 11.12, 595.68], ["met5", 2247.02, 595.68], ["met5", 11.12, 568.48], ["met5", 2247.02, 568.48], ["met5", 11.12, 541.28], ["met5", 2247.02, 541.28], ["met5", 11.12, 514.08], ["met5", 2247.02, 514.08], ["met5", 11.12, 486.88], ["met5", 2247.02, 486.88], ["met5", 11.12, 459.68], ["met5", 2247.02, 459.68], ["met5", 11.12, 432.48], ["met5", 2247.02, 432.48], ["met5", 11.12, 405.28], ["met5", 2247.02, 405.28], ["met5", 11.12, 378.08], ["met5", 2247.02, 378.08], ["met5", 11.12, 350.88], ["met5", 2247.02, 350.88], ["met5", 11.12, 323.68], ["met5", 2247.02, 323.68], ["met5", 11.12, 296.48], ["met5", 2247.02, 296.48], ["met5", 11.12, 269.28], ["met5", 2247.02, 269.28], ["met5", 11.12, 242.08], ["met5", 2247.02, 242.08], ["met5", 11.12, 214.88], ["met5", 2247.02, 214.88], ["met5", 11.12, 187.68], ["met5", 2247.02, 187.68], ["met5", 11.12, 160.48], ["met5", 2247.02, 160.48], ["met5", 11.12, 133.28], ["met5", 2247.02, 133.28], ["met5", 11.12, 106.08], ["met5", 2247.02, 106.08], ["met5", 11.12, 78.88], ["met5", 2247.02, 78.88], ["met5", 11.12, 51.68], ["met5", 2247.02, 51.68], ["met5", 11.12, 24.48], ["met5", 2247.02, 24.48]]
