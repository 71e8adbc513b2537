# ==============================================================================
#  ppd_lane.power.toml
#  Supply feed points, written by flow/power_sources.tcl
# ==============================================================================
[power]
sources.VDD = [
    ["TopMetal1", 62.92, 37.50],
    ["TopMetal1", 62.92, 187.50],
    ["TopMetal1", 62.92, 337.50],
    ["TopMetal1", 62.92, 487.50],
    ["TopMetal1", 62.92, 637.50],
    ["TopMetal1", 62.92, 787.50],
    ["TopMetal1", 62.92, 937.50],
    ["TopMetal1", 62.92, 1087.50],
    ["TopMetal1", 62.92, 1237.50],
    ["TopMetal1", 62.92, 1387.50],
    ["TopMetal1", 62.92, 1537.50],
    ["TopMetal1", 138.52, 37.50],
    ["TopMetal1", 138.52, 187.50],
    ["TopMetal1", 138.52, 337.50],
    ["TopMetal1", 138.52, 487.50],
    ["TopMetal1", 138.52, 637.50],
    ["TopMetal1", 138.52, 787.50],
    ["TopMetal1", 138.52, 937.50],
    ["TopMetal1", 138.52, 1087.50],
    ["TopMetal1", 138.52, 1237.50],
    ["TopMetal1", 138.52, 1387.50],
    ["TopMetal1", 138.52, 1537.50],
    ["TopMetal1", 214.12, 37.50],
    ["TopMetal1", 214.12, 187.50],
    ["TopMetal1", 214.12, 337.50],
    ["TopMetal1", 214.12, 487.50],
    ["TopMetal1", 214.12, 637.50],
    ["TopMetal1", 214.12, 787.50],
    ["TopMetal1", 214.12, 937.50],
    ["TopMetal1", 214.12, 1087.50],
    ["TopMetal1", 214.12, 1237.50],
    ["TopMetal1", 214.12, 1387.50],
    ["TopMetal1", 214.12, 1537.50],
    ["TopMetal1", 289.72, 37.50],
    ["TopMetal1", 289.72, 187.50],
    ["TopMetal1", 289.72, 337.50],
    ["TopMetal1", 289.72, 487.50],
    ["TopMetal1", 289.72, 637.50],
    ["TopMetal1", 289.72, 787.50],
    ["TopMetal1", 289.72, 937.50],
    ["TopMetal1", 289.72, 1087.50],
    ["TopMetal1", 289.72, 1237.50],
    ["TopMetal1", 289.72, 1387.50],
    ["TopMetal1", 289.72, 1537.50],
    ["TopMetal1", 365.32, 37.50],
    ["TopMetal1", 365.32, 187.50],
    ["TopMetal1", 365.32, 337.50],
    ["TopMetal1", 365.32, 487.50],
    ["TopMetal1", 365.32, 637.50],
    ["TopMetal1", 365.32, 787.50],
    ["TopMetal1", 365.32, 937.50],
    ["TopMetal1", 365.32, 1087.50],
    ["TopMetal1", 365.32, 1237.50],
    ["TopMetal1", 365.32, 1387.50],
    ["TopMetal1", 365.32, 1537.50],
    ["TopMetal1", 440.92, 37.50],
    ["TopMetal1", 440.92, 187.50],
    ["TopMetal1", 440.92, 337.50],
    ["TopMetal1", 440.92, 487.50],
    ["TopMetal1", 440.92, 637.50],
    ["TopMetal1", 440.92, 787.50],
    ["TopMetal1", 440.92, 937.50],
    ["TopMetal1", 440.92, 1087.50],
    ["TopMetal1", 440.92, 1237.50],
    ["TopMetal1", 440.92, 1387.50],
    ["TopMetal1", 440.92, 1537.50],
    ["TopMetal1", 516.52, 37.50],
    ["TopMetal1", 516.52, 187.50],
    ["TopMetal1", 516.52, 337.50],
    ["TopMetal1", 516.52, 487.50],
    ["TopMetal1", 516.52, 637.50],
    ["TopMetal1", 516.52, 787.50],
    ["TopMetal1", 516.52, 937.50],
    ["TopMetal1", 516.52, 1087.50],
    ["TopMetal1", 516.52, 1237.50],
    ["TopMetal1", 516.52, 1387.50],
    ["TopMetal1", 516.52, 1537.50],
    ["TopMetal1", 592.12, 37.50],
    ["TopMetal1", 592.12, 187.50],
    ["TopMetal1", 592.12, 337.50],
    ["TopMetal1", 592.12, 487.50],
    ["TopMetal1", 592.12, 637.50],
    ["TopMetal1", 592.12, 787.50],
    ["TopMetal1", 592.12, 937.50],
    ["TopMetal1", 592.12, 1087.50],
    ["TopMetal1", 592.12, 1237.50],
    ["TopMetal1", 592.12, 1387.50],
    ["TopMetal1", 592.12, 1537.50],
    ["TopMetal1", 667.72, 37.50],
    ["TopMetal1", 667.72, 187.50],
    ["TopMetal1", 667.72, 337.50],
    ["TopMetal1", 667.72, 487.50],
    ["TopMetal1", 667.72, 637.50],
    ["TopMetal1", 667.72, 787.50],
    ["TopMetal1", 667.72, 937.50],
    ["TopMetal1", 667.72, 1087.50],
    ["TopMetal1", 667.72, 1237.50],
    ["TopMetal1", 667.72, 1387.50],
    ["TopMetal1", 667.72, 1537.50],
    ["TopMetal1", 743.32, 37.50],
    ["TopMetal1", 743.32, 187.50],
    ["TopMetal1", 743.32, 337.50],
    ["TopMetal1", 743.32, 487.50],
    ["TopMetal1", 743.32, 637.50],
    ["TopMetal1", 743.32, 787.50],
    ["TopMetal1", 743.32, 937.50],
    ["TopMetal1", 743.32, 1087.50],
    ["TopMetal1", 743.32, 1237.50],
    ["TopMetal1", 743.32, 1387.50],
    ["TopMetal1", 743.32, 1537.50],
    ["TopMetal1", 818.92, 37.50],
    ["TopMetal1", 818.92, 187.50],
    ["TopMetal1", 818.92, 337.50],
    ["TopMetal1", 818.92, 487.50],
    ["TopMetal1", 818.92, 637.50],
    ["TopMetal1", 818.92, 787.50],
    ["TopMetal1", 818.92, 937.50],
    ["TopMetal1", 818.92, 1087.50],
    ["TopMetal1", 818.92, 1237.50],
    ["TopMetal1", 818.92, 1387.50],
    ["TopMetal1", 818.92, 1537.50],
    ["TopMetal1", 894.52, 37.50],
    ["TopMetal1", 894.52, 187.50],
    ["TopMetal1", 894.52, 337.50],
    ["TopMetal1", 894.52, 487.50],
    ["TopMetal1", 894.52, 637.50],
    ["TopMetal1", 894.52, 787.50],
    ["TopMetal1", 894.52, 937.50],
    ["TopMetal1", 894.52, 1087.50],
    ["TopMetal1", 894.52, 1237.50],
    ["TopMetal1", 894.52, 1387.50],
    ["TopMetal1", 894.52, 1537.50],
    ["TopMetal1", 970.12, 37.50],
    ["TopMetal1", 970.12, 187.50],
    ["TopMetal1", 970.12, 337.50],
    ["TopMetal1", 970.12, 487.50],
    ["TopMetal1", 970.12, 637.50],
    ["TopMetal1", 970.12, 787.50],
    ["TopMetal1", 970.12, 937.50],
    ["TopMetal1", 970.12, 1087.50],
    ["TopMetal1", 970.12, 1237.50],
    ["TopMetal1", 970.12, 1387.50],
    ["TopMetal1", 970.12, 1537.50],
    ["TopMetal1", 1045.72, 37.50],
    ["TopMetal1", 1045.72, 187.50],
    ["TopMetal1", 1045.72, 337.50],
    ["TopMetal1", 1045.72, 487.50],
    ["TopMetal1", 1045.72, 637.50],
    ["TopMetal1", 1045.72, 787.50],
    ["TopMetal1", 1045.72, 937.50],
    ["TopMetal1", 1045.72, 1087.50],
    ["TopMetal1", 1045.72, 1237.50],
    ["TopMetal1", 1045.72, 1387.50],
    ["TopMetal1", 1045.72, 1537.50],
    ["TopMetal1", 1121.32, 37.50],
    ["TopMetal1", 1121.32, 187.50],
    ["TopMetal1", 1121.32, 337.50],
    ["TopMetal1", 1121.32, 487.50],
    ["TopMetal1", 1121.32, 637.50],
    ["TopMetal1", 1121.32, 787.50],
    ["TopMetal1", 1121.32, 937.50],
    ["TopMetal1", 1121.32, 1087.50],
    ["TopMetal1", 1121.32, 1237.50],
    ["TopMetal1", 1121.32, 1387.50],
    ["TopMetal1", 1121.32, 1537.50],
    ["TopMetal1", 1196.92, 37.50],
    ["TopMetal1", 1196.92, 187.50],
    ["TopMetal1", 1196.92, 337.50],
    ["TopMetal1", 1196.92, 487.50],
    ["TopMetal1", 1196.92, 637.50],
    ["TopMetal1", 1196.92, 787.50],
    ["TopMetal1", 1196.92, 937.50],
    ["TopMetal1", 1196.92, 1087.50],
    ["TopMetal1", 1196.92, 1237.50],
    ["TopMetal1", 1196.92, 1387.50],
    ["TopMetal1", 1196.92, 1537.50],
    ["TopMetal1", 1272.52, 37.50],
    ["TopMetal1", 1272.52, 187.50],
    ["TopMetal1", 1272.52, 337.50],
    ["TopMetal1", 1272.52, 487.50],
    ["TopMetal1", 1272.52, 637.50],
    ["TopMetal1", 1272.52, 787.50],
    ["TopMetal1", 1272.52, 937.50],
    ["TopMetal1", 1272.52, 1087.50],
    ["TopMetal1", 1272.52, 1237.50],
    ["TopMetal1", 1272.52, 1387.50],
    ["TopMetal1", 1272.52, 1537.50],
    ["TopMetal1", 1348.12, 37.50],
    ["TopMetal1", 1348.12, 187.50],
    ["TopMetal1", 1348.12, 337.50],
    ["TopMetal1", 1348.12, 487.50],
    ["TopMetal1", 1348.12, 637.50],
    ["TopMetal1", 1348.12, 787.50],
    ["TopMetal1", 1348.12, 937.50],
    ["TopMetal1", 1348.12, 1087.50],
    ["TopMetal1", 1348.12, 1237.50],
    ["TopMetal1", 1348.12, 1387.50],
    ["TopMetal1", 1348.12, 1537.50],
    ["TopMetal1", 1423.72, 37.50],
    ["TopMetal1", 1423.72, 187.50],
    ["TopMetal1", 1423.72, 337.50],
    ["TopMetal1", 1423.72, 487.50],
    ["TopMetal1", 1423.72, 637.50],
    ["TopMetal1", 1423.72, 787.50],
    ["TopMetal1", 1423.72, 937.50],
    ["TopMetal1", 1423.72, 1087.50],
    ["TopMetal1", 1423.72, 1237.50],
    ["TopMetal1", 1423.72, 1387.50],
    ["TopMetal1", 1423.72, 1537.50],
    ["TopMetal1", 1499.32, 37.50],
    ["TopMetal1", 1499.32, 187.50],
    ["TopMetal1", 1499.32, 337.50],
    ["TopMetal1", 1499.32, 487.50],
    ["TopMetal1", 1499.32, 637.50],
    ["TopMetal1", 1499.32, 787.50],
    ["TopMetal1", 1499.32, 937.50],
    ["TopMetal1", 1499.32, 1087.50],
    ["TopMetal1", 1499.32, 1237.50],
    ["TopMetal1", 1499.32, 1387.50],
    ["TopMetal1", 1499.32, 1537.50],
    ["TopMetal1", 1574.92, 37.50],
    ["TopMetal1", 1574.92, 187.50],
    ["TopMetal1", 1574.92, 337.50],
    ["TopMetal1", 1574.92, 487.50],
    ["TopMetal1", 1574.92, 637.50],
    ["TopMetal1", 1574.92, 787.50],
    ["TopMetal1", 1574.92, 937.50],
    ["TopMetal1", 1574.92, 1087.50],
    ["TopMetal1", 1574.92, 1237.50],
    ["TopMetal1", 1574.92, 1387.50],
    ["TopMetal1", 1574.92, 1537.50],
    ["TopMetal1", 1650.52, 37.50],
    ["TopMetal1", 1650.52, 187.50],
    ["TopMetal1", 1650.52, 337.50],
    ["TopMetal1", 1650.52, 487.50],
    ["TopMetal1", 1650.52, 637.50],
    ["TopMetal1", 1650.52, 787.50],
    ["TopMetal1", 1650.52, 937.50],
    ["TopMetal1", 1650.52, 1087.50],
    ["TopMetal1", 1650.52, 1237.50],
    ["TopMetal1", 1650.52, 1387.50],
    ["TopMetal1", 1650.52, 1537.50],
    ["TopMetal1", 1726.12, 37.50],
    ["TopMetal1", 1726.12, 187.50],
    ["TopMetal1", 1726.12, 337.50],
    ["TopMetal1", 1726.12, 487.50],
    ["TopMetal1", 1726.12, 637.50],
    ["TopMetal1", 1726.12, 787.50],
    ["TopMetal1", 1726.12, 937.50],
    ["TopMetal1", 1726.12, 1087.50],
    ["TopMetal1", 1726.12, 1237.50],
    ["TopMetal1", 1726.12, 1387.50],
    ["TopMetal1", 1726.12, 1537.50],
    ["TopMetal1", 1801.72, 37.50],
    ["TopMetal1", 1801.72, 187.50],
    ["TopMetal1", 1801.72, 337.50],
    ["TopMetal1", 1801.72, 487.50],
    ["TopMetal1", 1801.72, 637.50],
    ["TopMetal1", 1801.72, 787.50],
    ["TopMetal1", 1801.72, 937.50],
    ["TopMetal1", 1801.72, 1087.50],
    ["TopMetal1", 1801.72, 1237.50],
    ["TopMetal1", 1801.72, 1387.50],
    ["TopMetal1", 1801.72, 1537.50],
    ["TopMetal1", 1877.32, 37.50],
    ["TopMetal1", 1877.32, 187.50],
    ["TopMetal1", 1877.32, 337.50],
    ["TopMetal1", 1877.32, 487.50],
    ["TopMetal1", 1877.32, 637.50],
    ["TopMetal1", 1877.32, 787.50],
    ["TopMetal1", 1877.32, 937.50],
    ["TopMetal1", 1877.32, 1087.50],
    ["TopMetal1", 1877.32, 1237.50],
    ["TopMetal1", 1877.32, 1387.50],
    ["TopMetal1", 1877.32, 1537.50],
    ["TopMetal1", 1952.92, 37.50],
    ["TopMetal1", 1952.92, 187.50],
    ["TopMetal1", 1952.92, 337.50],
    ["TopMetal1", 1952.92, 487.50],
    ["TopMetal1", 1952.92, 637.50],
    ["TopMetal1", 1952.92, 787.50],
    ["TopMetal1", 1952.92, 937.50],
    ["TopMetal1", 1952.92, 1087.50],
    ["TopMetal1", 1952.92, 1237.50],
    ["TopMetal1", 1952.92, 1387.50],
    ["TopMetal1", 1952.92, 1537.50],
    ["TopMetal1", 2028.52, 37.50],
    ["TopMetal1", 2028.52, 187.50],
    ["TopMetal1", 2028.52, 337.50],
    ["TopMetal1", 2028.52, 487.50],
    ["TopMetal1", 2028.52, 637.50],
    ["TopMetal1", 2028.52, 787.50],
    ["TopMetal1", 2028.52, 937.50],
    ["TopMetal1", 2028.52, 1087.50],
    ["TopMetal1", 2028.52, 1237.50],
    ["TopMetal1", 2028.52, 1387.50],
    ["TopMetal1", 2028.52, 1537.50],
    ["TopMetal1", 2104.12, 37.50],
    ["TopMetal1", 2104.12, 187.50],
    ["TopMetal1", 2104.12, 337.50],
    ["TopMetal1", 2104.12, 487.50],
    ["TopMetal1", 2104.12, 637.50],
    ["TopMetal1", 2104.12, 787.50],
    ["TopMetal1", 2104.12, 937.50],
    ["TopMetal1", 2104.12, 1087.50],
    ["TopMetal1", 2104.12, 1237.50],
    ["TopMetal1", 2104.12, 1387.50],
    ["TopMetal1", 2104.12, 1537.50],
    ["TopMetal1", 2179.72, 37.50],
    ["TopMetal1", 2179.72, 187.50],
    ["TopMetal1", 2179.72, 337.50],
    ["TopMetal1", 2179.72, 487.50],
    ["TopMetal1", 2179.72, 637.50],
    ["TopMetal1", 2179.72, 787.50],
    ["TopMetal1", 2179.72, 937.50],
    ["TopMetal1", 2179.72, 1087.50],
    ["TopMetal1", 2179.72, 1237.50],
    ["TopMetal1", 2179.72, 1387.50],
    ["TopMetal1", 2179.72, 1537.50],
    ["TopMetal1", 2255.32, 37.50],
    ["TopMetal1", 2255.32, 187.50],
    ["TopMetal1", 2255.32, 337.50],
    ["TopMetal1", 2255.32, 487.50],
    ["TopMetal1", 2255.32, 637.50],
    ["TopMetal1", 2255.32, 787.50],
    ["TopMetal1", 2255.32, 937.50],
    ["TopMetal1", 2255.32, 1087.50],
    ["TopMetal1", 2255.32, 1237.50],
    ["TopMetal1", 2255.32, 1387.50],
    ["TopMetal1", 2255.32, 1537.50],
    ["TopMetal1", 2330.92, 37.50],
    ["TopMetal1", 2330.92, 187.50],
    ["TopMetal1", 2330.92, 337.50],
    ["TopMetal1", 2330.92, 487.50],
    ["TopMetal1", 2330.92, 637.50],
    ["TopMetal1", 2330.92, 787.50],
    ["TopMetal1", 2330.92, 937.50],
    ["TopMetal1", 2330.92, 1087.50],
    ["TopMetal1", 2330.92, 1237.50],
    ["TopMetal1", 2330.92, 1387.50],
    ["TopMetal1", 2330.92, 1537.50],
    ["TopMetal1", 2406.52, 37.50],
    ["TopMetal1", 2406.52, 187.50],
    ["TopMetal1", 2406.52, 337.50],
    ["TopMetal1", 2406.52, 487.50],
    ["TopMetal1", 2406.52, 637.50],
    ["TopMetal1", 2406.52, 787.50],
    ["TopMetal1", 2406.52, 937.50],
    ["TopMetal1", 2406.52, 1087.50],
    ["TopMetal1", 2406.52, 1237.50],
    ["TopMetal1", 2406.52, 1387.50],
    ["TopMetal1", 2406.52, 1537.50],
    ["TopMetal1", 2482.12, 37.50],
    ["TopMetal1", 2482.12, 187.50],
    ["TopMetal1", 2482.12, 337.50],
    ["TopMetal1", 2482.12, 487.50],
    ["TopMetal1", 2482.12, 637.50],
    ["TopMetal1", 2482.12, 787.50],
    ["TopMetal1", 2482.12, 937.50],
    ["TopMetal1", 2482.12, 1087.50],
    ["TopMetal1", 2482.12, 1237.50],
    ["TopMetal1", 2482.12, 1387.50],
    ["TopMetal1", 2482.12, 1537.50]
]
sources.VSS = [
    ["TopMetal1", 25.12, 112.50],
    ["TopMetal1", 25.12, 262.50],
    ["TopMetal1", 25.12, 412.50],
    ["TopMetal1", 25.12, 562.50],
    ["TopMetal1", 25.12, 712.50],
    ["TopMetal1", 25.12, 862.50],
    ["TopMetal1", 25.12, 1012.50],
    ["TopMetal1", 25.12, 1162.50],
    ["TopMetal1", 25.12, 1312.50],
    ["TopMetal1", 25.12, 1462.50],
    ["TopMetal1", 100.72, 112.50],
    ["TopMetal1", 100.72, 262.50],
    ["TopMetal1", 100.72, 412.50],
    ["TopMetal1", 100.72, 562.50],
    ["TopMetal1", 100.72, 712.50],
    ["TopMetal1", 100.72, 862.50],
    ["TopMetal1", 100.72, 1012.50],
    ["TopMetal1", 100.72, 1162.50],
    ["TopMetal1", 100.72, 1312.50],
    ["TopMetal1", 100.72, 1462.50],
    ["TopMetal1", 176.32, 112.50],
    ["TopMetal1", 176.32, 262.50],
    ["TopMetal1", 176.32, 412.50],
    ["TopMetal1", 176.32, 562.50],
    ["TopMetal1", 176.32, 712.50],
    ["TopMetal1", 176.32, 862.50],
    ["TopMetal1", 176.32, 1012.50],
    ["TopMetal1", 176.32, 1162.50],
    ["TopMetal1", 176.32, 1312.50],
    ["TopMetal1", 176.32, 1462.50],
    ["TopMetal1", 251.92, 112.50],
    ["TopMetal1", 251.92, 262.50],
    ["TopMetal1", 251.92, 412.50],
    ["TopMetal1", 251.92, 562.50],
    ["TopMetal1", 251.92, 712.50],
    ["TopMetal1", 251.92, 862.50],
    ["TopMetal1", 251.92, 1012.50],
    ["TopMetal1", 251.92, 1162.50],
    ["TopMetal1", 251.92, 1312.50],
    ["TopMetal1", 251.92, 1462.50],
    ["TopMetal1", 327.52, 112.50],
    ["TopMetal1", 327.52, 262.50],
    ["TopMetal1", 327.52, 412.50],
    ["TopMetal1", 327.52, 562.50],
    ["TopMetal1", 327.52, 712.50],
    ["TopMetal1", 327.52, 862.50],
    ["TopMetal1", 327.52, 1012.50],
    ["TopMetal1", 327.52, 1162.50],
    ["TopMetal1", 327.52, 1312.50],
    ["TopMetal1", 327.52, 1462.50],
    ["TopMetal1", 403.12, 112.50],
    ["TopMetal1", 403.12, 262.50],
    ["TopMetal1", 403.12, 412.50],
    ["TopMetal1", 403.12, 562.50],
    ["TopMetal1", 403.12, 712.50],
    ["TopMetal1", 403.12, 862.50],
    ["TopMetal1", 403.12, 1012.50],
    ["TopMetal1", 403.12, 1162.50],
    ["TopMetal1", 403.12, 1312.50],
    ["TopMetal1", 403.12, 1462.50],
    ["TopMetal1", 478.72, 112.50],
    ["TopMetal1", 478.72, 262.50],
    ["TopMetal1", 478.72, 412.50],
    ["TopMetal1", 478.72, 562.50],
    ["TopMetal1", 478.72, 712.50],
    ["TopMetal1", 478.72, 862.50],
    ["TopMetal1", 478.72, 1012.50],
    ["TopMetal1", 478.72, 1162.50],
    ["TopMetal1", 478.72, 1312.50],
    ["TopMetal1", 478.72, 1462.50],
    ["TopMetal1", 554.32, 112.50],
    ["TopMetal1", 554.32, 262.50],
    ["TopMetal1", 554.32, 412.50],
    ["TopMetal1", 554.32, 562.50],
    ["TopMetal1", 554.32, 712.50],
    ["TopMetal1", 554.32, 862.50],
    ["TopMetal1", 554.32, 1012.50],
    ["TopMetal1", 554.32, 1162.50],
    ["TopMetal1", 554.32, 1312.50],
    ["TopMetal1", 554.32, 1462.50],
    ["TopMetal1", 629.92, 112.50],
    ["TopMetal1", 629.92, 262.50],
    ["TopMetal1", 629.92, 412.50],
    ["TopMetal1", 629.92, 562.50],
    ["TopMetal1", 629.92, 712.50],
    ["TopMetal1", 629.92, 862.50],
    ["TopMetal1", 629.92, 1012.50],
    ["TopMetal1", 629.92, 1162.50],
    ["TopMetal1", 629.92, 1312.50],
    ["TopMetal1", 629.92, 1462.50],
    ["TopMetal1", 705.52, 112.50],
    ["TopMetal1", 705.52, 262.50],
    ["TopMetal1", 705.52, 412.50],
    ["TopMetal1", 705.52, 562.50],
    ["TopMetal1", 705.52, 712.50],
    ["TopMetal1", 705.52, 862.50],
    ["TopMetal1", 705.52, 1012.50],
    ["TopMetal1", 705.52, 1162.50],
    ["TopMetal1", 705.52, 1312.50],
    ["TopMetal1", 705.52, 1462.50],
    ["TopMetal1", 781.12, 112.50],
    ["TopMetal1", 781.12, 262.50],
    ["TopMetal1", 781.12, 412.50],
    ["TopMetal1", 781.12, 562.50],
    ["TopMetal1", 781.12, 712.50],
    ["TopMetal1", 781.12, 862.50],
    ["TopMetal1", 781.12, 1012.50],
    ["TopMetal1", 781.12, 1162.50],
    ["TopMetal1", 781.12, 1312.50],
    ["TopMetal1", 781.12, 1462.50],
    ["TopMetal1", 856.72, 112.50],
    ["TopMetal1", 856.72, 262.50],
    ["TopMetal1", 856.72, 412.50],
    ["TopMetal1", 856.72, 562.50],
    ["TopMetal1", 856.72, 712.50],
    ["TopMetal1", 856.72, 862.50],
    ["TopMetal1", 856.72, 1012.50],
    ["TopMetal1", 856.72, 1162.50],
    ["TopMetal1", 856.72, 1312.50],
    ["TopMetal1", 856.72, 1462.50],
    ["TopMetal1", 932.32, 112.50],
    ["TopMetal1", 932.32, 262.50],
    ["TopMetal1", 932.32, 412.50],
    ["TopMetal1", 932.32, 562.50],
    ["TopMetal1", 932.32, 712.50],
    ["TopMetal1", 932.32, 862.50],
    ["TopMetal1", 932.32, 1012.50],
    ["TopMetal1", 932.32, 1162.50],
    ["TopMetal1", 932.32, 1312.50],
    ["TopMetal1", 932.32, 1462.50],
    ["TopMetal1", 1007.92, 112.50],
    ["TopMetal1", 1007.92, 262.50],
    ["TopMetal1", 1007.92, 412.50],
    ["TopMetal1", 1007.92, 562.50],
    ["TopMetal1", 1007.92, 712.50],
    ["TopMetal1", 1007.92, 862.50],
    ["TopMetal1", 1007.92, 1012.50],
    ["TopMetal1", 1007.92, 1162.50],
    ["TopMetal1", 1007.92, 1312.50],
    ["TopMetal1", 1007.92, 1462.50],
    ["TopMetal1", 1083.52, 112.50],
    ["TopMetal1", 1083.52, 262.50],
    ["TopMetal1", 1083.52, 412.50],
    ["TopMetal1", 1083.52, 562.50],
    ["TopMetal1", 1083.52, 712.50],
    ["TopMetal1", 1083.52, 862.50],
    ["TopMetal1", 1083.52, 1012.50],
    ["TopMetal1", 1083.52, 1162.50],
    ["TopMetal1", 1083.52, 1312.50],
    ["TopMetal1", 1083.52, 1462.50],
    ["TopMetal1", 1159.12, 112.50],
    ["TopMetal1", 1159.12, 262.50],
    ["TopMetal1", 1159.12, 412.50],
    ["TopMetal1", 1159.12, 562.50],
    ["TopMetal1", 1159.12, 712.50],
    ["TopMetal1", 1159.12, 862.50],
    ["TopMetal1", 1159.12, 1012.50],
    ["TopMetal1", 1159.12, 1162.50],
    ["TopMetal1", 1159.12, 1312.50],
    ["TopMetal1", 1159.12, 1462.50],
    ["TopMetal1", 1234.72, 112.50],
    ["TopMetal1", 1234.72, 262.50],
    ["TopMetal1", 1234.72, 412.50],
    ["TopMetal1", 1234.72, 562.50],
    ["TopMetal1", 1234.72, 712.50],
    ["TopMetal1", 1234.72, 862.50],
    ["TopMetal1", 1234.72, 1012.50],
    ["TopMetal1", 1234.72, 1162.50],
    ["TopMetal1", 1234.72, 1312.50],
    ["TopMetal1", 1234.72, 1462.50],
    ["TopMetal1", 1310.32, 112.50],
    ["TopMetal1", 1310.32, 262.50],
    ["TopMetal1", 1310.32, 412.50],
    ["TopMetal1", 1310.32, 562.50],
    ["TopMetal1", 1310.32, 712.50],
    ["TopMetal1", 1310.32, 862.50],
    ["TopMetal1", 1310.32, 1012.50],
    ["TopMetal1", 1310.32, 1162.50],
    ["TopMetal1", 1310.32, 1312.50],
    ["TopMetal1", 1310.32, 1462.50],
    ["TopMetal1", 1385.92, 112.50],
    ["TopMetal1", 1385.92, 262.50],
    ["TopMetal1", 1385.92, 412.50],
    ["TopMetal1", 1385.92, 562.50],
    ["TopMetal1", 1385.92, 712.50],
    ["TopMetal1", 1385.92, 862.50],
    ["TopMetal1", 1385.92, 1012.50],
    ["TopMetal1", 1385.92, 1162.50],
    ["TopMetal1", 1385.92, 1312.50],
    ["TopMetal1", 1385.92, 1462.50],
    ["TopMetal1", 1461.52, 112.50],
    ["TopMetal1", 1461.52, 262.50],
    ["TopMetal1", 1461.52, 412.50],
    ["TopMetal1", 1461.52, 562.50],
    ["TopMetal1", 1461.52, 712.50],
    ["TopMetal1", 1461.52, 862.50],
    ["TopMetal1", 1461.52, 1012.50],
    ["TopMetal1", 1461.52, 1162.50],
    ["TopMetal1", 1461.52, 1312.50],
    ["TopMetal1", 1461.52, 1462.50],
    ["TopMetal1", 1537.12, 112.50],
    ["TopMetal1", 1537.12, 262.50],
    ["TopMetal1", 1537.12, 412.50],
    ["TopMetal1", 1537.12, 562.50],
    ["TopMetal1", 1537.12, 712.50],
    ["TopMetal1", 1537.12, 862.50],
    ["TopMetal1", 1537.12, 1012.50],
    ["TopMetal1", 1537.12, 1162.50],
    ["TopMetal1", 1537.12, 1312.50],
    ["TopMetal1", 1537.12, 1462.50],
    ["TopMetal1", 1612.72, 112.50],
    ["TopMetal1", 1612.72, 262.50],
    ["TopMetal1", 1612.72, 412.50],
    ["TopMetal1", 1612.72, 562.50],
    ["TopMetal1", 1612.72, 712.50],
    ["TopMetal1", 1612.72, 862.50],
    ["TopMetal1", 1612.72, 1012.50],
    ["TopMetal1", 1612.72, 1162.50],
    ["TopMetal1", 1612.72, 1312.50],
    ["TopMetal1", 1612.72, 1462.50],
    ["TopMetal1", 1688.32, 112.50],
    ["TopMetal1", 1688.32, 262.50],
    ["TopMetal1", 1688.32, 412.50],
    ["TopMetal1", 1688.32, 562.50],
    ["TopMetal1", 1688.32, 712.50],
    ["TopMetal1", 1688.32, 862.50],
    ["TopMetal1", 1688.32, 1012.50],
    ["TopMetal1", 1688.32, 1162.50],
    ["TopMetal1", 1688.32, 1312.50],
    ["TopMetal1", 1688.32, 1462.50],
    ["TopMetal1", 1763.92, 112.50],
    ["TopMetal1", 1763.92, 262.50],
    ["TopMetal1", 1763.92, 412.50],
    ["TopMetal1", 1763.92, 562.50],
    ["TopMetal1", 1763.92, 712.50],
    ["TopMetal1", 1763.92, 862.50],
    ["TopMetal1", 1763.92, 1012.50],
    ["TopMetal1", 1763.92, 1162.50],
    ["TopMetal1", 1763.92, 1312.50],
    ["TopMetal1", 1763.92, 1462.50],
    ["TopMetal1", 1839.52, 112.50],
    ["TopMetal1", 1839.52, 262.50],
    ["TopMetal1", 1839.52, 412.50],
    ["TopMetal1", 1839.52, 562.50],
    ["TopMetal1", 1839.52, 712.50],
    ["TopMetal1", 1839.52, 862.50],
    ["TopMetal1", 1839.52, 1012.50],
    ["TopMetal1", 1839.52, 1162.50],
    ["TopMetal1", 1839.52, 1312.50],
    ["TopMetal1", 1839.52, 1462.50],
    ["TopMetal1", 1915.12, 112.50],
    ["TopMetal1", 1915.12, 262.50],
    ["TopMetal1", 1915.12, 412.50],
    ["TopMetal1", 1915.12, 562.50],
    ["TopMetal1", 1915.12, 712.50],
    ["TopMetal1", 1915.12, 862.50],
    ["TopMetal1", 1915.12, 1012.50],
    ["TopMetal1", 1915.12, 1162.50],
    ["TopMetal1", 1915.12, 1312.50],
    ["TopMetal1", 1915.12, 1462.50],
    ["TopMetal1", 1990.72, 112.50],
    ["TopMetal1", 1990.72, 262.50],
    ["TopMetal1", 1990.72, 412.50],
    ["TopMetal1", 1990.72, 562.50],
    ["TopMetal1", 1990.72, 712.50],
    ["TopMetal1", 1990.72, 862.50],
    ["TopMetal1", 1990.72, 1012.50],
    ["TopMetal1", 1990.72, 1162.50],
    ["TopMetal1", 1990.72, 1312.50],
    ["TopMetal1", 1990.72, 1462.50],
    ["TopMetal1", 2066.32, 112.50],
    ["TopMetal1", 2066.32, 262.50],
    ["TopMetal1", 2066.32, 412.50],
    ["TopMetal1", 2066.32, 562.50],
    ["TopMetal1", 2066.32, 712.50],
    ["TopMetal1", 2066.32, 862.50],
    ["TopMetal1", 2066.32, 1012.50],
    ["TopMetal1", 2066.32, 1162.50],
    ["TopMetal1", 2066.32, 1312.50],
    ["TopMetal1", 2066.32, 1462.50],
    ["TopMetal1", 2141.92, 112.50],
    ["TopMetal1", 2141.92, 262.50],
    ["TopMetal1", 2141.92, 412.50],
    ["TopMetal1", 2141.92, 562.50],
    ["TopMetal1", 2141.92, 712.50],
    ["TopMetal1", 2141.92, 862.50],
    ["TopMetal1", 2141.92, 1012.50],
    ["TopMetal1", 2141.92, 1162.50],
    ["TopMetal1", 2141.92, 1312.50],
    ["TopMetal1", 2141.92, 1462.50],
    ["TopMetal1", 2217.52, 112.50],
    ["TopMetal1", 2217.52, 262.50],
    ["TopMetal1", 2217.52, 412.50],
    ["TopMetal1", 2217.52, 562.50],
    ["TopMetal1", 2217.52, 712.50],
    ["TopMetal1", 2217.52, 862.50],
    ["TopMetal1", 2217.52, 1012.50],
    ["TopMetal1", 2217.52, 1162.50],
    ["TopMetal1", 2217.52, 1312.50],
    ["TopMetal1", 2217.52, 1462.50],
    ["TopMetal1", 2293.12, 112.50],
    ["TopMetal1", 2293.12, 262.50],
    ["TopMetal1", 2293.12, 412.50],
    ["TopMetal1", 2293.12, 562.50],
    ["TopMetal1", 2293.12, 712.50],
    ["TopMetal1", 2293.12, 862.50],
    ["TopMetal1", 2293.12, 1012.50],
    ["TopMetal1", 2293.12, 1162.50],
    ["TopMetal1", 2293.12, 1312.50],
    ["TopMetal1", 2293.12, 1462.50],
    ["TopMetal1", 2368.72, 112.50],
    ["TopMetal1", 2368.72, 262.50],
    ["TopMetal1", 2368.72, 412.50],
    ["TopMetal1", 2368.72, 562.50],
    ["TopMetal1", 2368.72, 712.50],
    ["TopMetal1", 2368.72, 862.50],
    ["TopMetal1", 2368.72, 1012.50],
    ["TopMetal1", 2368.72, 1162.50],
    ["TopMetal1", 2368.72, 1312.50],
    ["TopMetal1", 2368.72, 1462.50],
    ["TopMetal1", 2444.32, 112.50],
    ["TopMetal1", 2444.32, 262.50],
    ["TopMetal1", 2444.32, 412.50],
    ["TopMetal1", 2444.32, 562.50],
    ["TopMetal1", 2444.32, 712.50],
    ["TopMetal1", 2444.32, 862.50],
    ["TopMetal1", 2444.32, 1012.50],
    ["TopMetal1", 2444.32, 1162.50],
    ["TopMetal1", 2444.32, 1312.50],
    ["TopMetal1", 2444.32, 1462.50]
]
