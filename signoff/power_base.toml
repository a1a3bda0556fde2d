# Power grid feed points of the base outline: met5 strap ends on the west and east edges of 3_place.def
# Written by scripts/pdn_sources.tcl (make pdn-sources OUTLINE=base); sign-off includes it by its outline
[power]
sources.VDD = [
    ["met5", 0.800, 1316.480],
    ["met5", 4119.520, 1316.480],
    ["met5", 0.800, 1289.280],
    ["met5", 4119.520, 1289.280],
    ["met5", 0.800, 1262.080],
    ["met5", 4119.520, 1262.080],
    ["met5", 0.800, 1234.880],
    ["met5", 4119.520, 1234.880],
    ["met5", 0.800, 1207.680],
    ["met5", 4119.520, 1207.680],
    ["met5", 0.800, 1180.480],
    ["met5", 4119.520, 1180.480],
    ["met5", 0.800, 1153.280],
    ["met5", 4119.520, 1153.280],
    ["met5", 0.800, 1126.080],
    ["met5", 4119.520, 1126.080],
    ["met5", 0.800, 1098.880],
    ["met5", 4119.520, 1098.880],
    ["met5", 0.800, 1071.680],
    ["met5", 4119.520, 1071.680],
    ["met5", 0.800, 1044.480],
    ["met5", 4119.520, 1044.480],
    ["met5", 0.800, 1017.280],
    ["met5", 4119.520, 1017.280],
    ["met5", 0.800, 990.080],
    ["met5", 4119.520, 990.080],
    ["met5", 0.800, 962.880],
    ["met5", 4119.520, 962.880],
    ["met5", 0.800, 935.680],
    ["met5", 4119.520, 935.680],
    ["met5", 0.800, 908.480],
    ["met5", 4119.520, 908.480],
    ["met5", 0.800, 881.280],
    ["met5", 4119.520, 881.280],
    ["met5", 0.800, 854.080],
    ["met5", 4119.520, 854.080],
    ["met5", 0.800, 826.880],
    ["met5", 4119.520, 826.880],
    ["met5", 0.800, 799.680],
    ["met5", 4119.520, 799.680],
    ["met5", 0.800, 772.480],
    ["met5", 4119.520, 772.480],
    ["met5", 0.800, 745.280],
    ["met5", 4119.520, 745.280],
    ["met5", 0.800, 718.080],
    ["met5", 4119.520, 718.080],
    ["met5", 0.800, 690.880],
    ["met5", 4119.520, 690.880],
    ["met5", 0.800, 663.680],
    ["met5", 4119.520, 663.680],
    ["met5", 0.800, 636.480],
    ["met5", 4119.520, 636.480],
    ["met5", 0.800, 609.280],
    ["met5", 4119.520, 609.280],
    ["met5", 0.800, 582.080],
    ["met5", 4119.520, 582.080],
    ["met5", 0.800, 554.880],
    ["met5", 4119.520, 554.880],
    ["met5", 0.800, 527.680],
    ["met5", 4119.520, 527.680],
    ["met5", 0.800, 500.480],
    ["met5", 4119.520, 500.480],
    ["met5", 0.800, 473.280],
    ["met5", 4119.520, 473.280],
    ["met5", 0.800, 446.080],
    ["met5", 4119.520, 446.080],
    ["met5", 0.800, 418.880],
    ["met5", 4119.520, 418.880],
    ["met5", 0.800, 391.680],
    ["met5", 4119.520, 391.680],
    ["met5", 0.800, 364.480],
    ["met5", 4119.520, 364.480],
    ["met5", 0.800, 337.280],
    ["met5", 4119.520, 337.280],
    ["met5", 0.800, 310.080],
    ["met5", 4119.520, 310.080],
    ["met5", 0.800, 282.880],
    ["met5", 4119.520, 282.880],
    ["met5", 0.800, 255.680],
    ["met5", 4119.520, 255.680],
    ["met5", 0.800, 228.480],
    ["met5", 4119.520, 228.480],
    ["met5", 0.800, 201.280],
    ["met5", 4119.520, 201.280],
    ["met5", 0.800, 174.080],
    ["met5", 4119.520, 174.080],
    ["met5", 0.800, 146.880],
    ["met5", 4119.520, 146.880],
    ["met5", 0.800, 119.680],
    ["met5", 4119.520, 119.680],
    ["met5", 0.800, 92.480],
    ["met5", 4119.520, 92.480],
    ["met5", 0.800, 65.280],
    ["met5", 4119.520, 65.280],
    ["met5", 0.800, 38.080],
    ["met5", 4119.520, 38.080],
]
sources.VSS = [
    ["met5", 0.800, 1302.880],
    ["met5", 4119.520, 1302.880],
    ["met5", 0.800, 1275.680],
    ["met5", 4119.520, 1275.680],
    ["met5", 0.800, 1248.480],
    ["met5", 4119.520, 1248.480],
    ["met5", 0.800, 1221.280],
    ["met5", 4119.520, 1221.280],
    ["met5", 0.800, 1194.080],
    ["met5", 4119.520, 1194.080],
    ["met5", 0.800, 1166.880],
    ["met5", 4119.520, 1166.880],
    ["met5", 0.800, 1139.680],
    ["met5", 4119.520, 1139.680],
    ["met5", 0.800, 1112.480],
    ["met5", 4119.520, 1112.480],
    ["met5", 0.800, 1085.280],
    ["met5", 4119.520, 1085.280],
    ["met5", 0.800, 1058.080],
    ["met5", 4119.520, 1058.080],
    ["met5", 0.800, 1030.880],
    ["met5", 4119.520, 1030.880],
    ["met5", 0.800, 1003.680],
    ["met5", 4119.520, 1003.680],
    ["met5", 0.800, 976.480],
    ["met5", 4119.520, 976.480],
    ["met5", 0.800, 949.280],
    ["met5", 4119.520, 949.280],
    ["met5", 0.800, 922.080],
    ["met5", 4119.520, 922.080],
    ["met5", 0.800, 894.880],
    ["met5", 4119.520, 894.880],
    ["met5", 0.800, 867.680],
    ["met5", 4119.520, 867.680],
    ["met5", 0.800, 840.480],
    ["met5", 4119.520, 840.480],
    ["met5", 0.800, 813.280],
    ["met5", 4119.520, 813.280],
    ["met5", 0.800, 786.080],
    ["met5", 4119.520, 786.080],
    ["met5", 0.800, 758.880],
    ["met5", 4119.520, 758.880],
    ["met5", 0.800, 731.680],
    ["met5", 4119.520, 731.680],
    ["met5", 0.800, 704.480],
    ["met5", 4119.520, 704.480],
    ["met5", 0.800, 677.280],
    ["met5", 4119.520, 677.280],
    ["met5", 0.800, 650.080],
    ["met5", 4119.520, 650.080],
    ["met5", 0.800, 622.880],
    ["met5", 4119.520, 622.880],
    ["met5", 0.800, 595.680],
    ["met5", 4119.520, 595.680],
    ["met5", 0.800, 568.480],
    ["met5", 4119.520, 568.480],
    ["met5", 0.800, 541.280],
    ["met5", 4119.520, 541.280],
    ["met5", 0.800, 514.080],
    ["met5", 4119.520, 514.080],
    ["met5", 0.800, 486.880],
    ["met5", 4119.520, 486.880],
    ["met5", 0.800, 459.680],
    ["met5", 4119.520, 459.680],
    ["met5", 0.800, 432.480],
    ["met5", 4119.520, 432.480],
    ["met5", 0.800, 405.280],
    ["met5", 4119.520, 405.280],
    ["met5", 0.800, 378.080],
    ["met5", 4119.520, 378.080],
    ["met5", 0.800, 350.880],
    ["met5", 4119.520, 350.880],
    ["met5", 0.800, 323.680],
    ["met5", 4119.520, 323.680],
    ["met5", 0.800, 296.480],
    ["met5", 4119.520, 296.480],
    ["met5", 0.800, 269.280],
    ["met5", 4119.520, 269.280],
    ["met5", 0.800, 242.080],
    ["met5", 4119.520, 242.080],
    ["met5", 0.800, 214.880],
    ["met5", 4119.520, 214.880],
    ["met5", 0.800, 187.680],
    ["met5", 4119.520, 187.680],
    ["met5", 0.800, 160.480],
    ["met5", 4119.520, 160.480],
    ["met5", 0.800, 133.280],
    ["met5", 4119.520, 133.280],
    ["met5", 0.800, 106.080],
    ["met5", 4119.520, 106.080],
    ["met5", 0.800, 78.880],
    ["met5", 4119.520, 78.880],
    ["met5", 0.800, 51.680],
    ["met5", 4119.520, 51.680],
    ["met5", 0.800, 24.480],
    ["met5", 4119.520, 24.480],
]
