# the first chain one flop longer than the scan chain order
0,/ScanLength 375;/s//ScanLength 376;/
