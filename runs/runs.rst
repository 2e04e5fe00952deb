.. ===========================================================================
.. runs.rst : table of the runs
.. ===========================================================================

=====================
Mevagissey-RFE: runs
=====================

Each run that decided something has a record beside this table. Slack is
setup slack at SS in ``func``; at placement it is the flow's estimate with
ideal clocks, after routing it is the sign-off figure with extracted
parasitics. Run 020 gives the flow's own figures after its last repair.

===== =========== ======= ========== ======= ========== ======== ========= ====== ============
Run   Config      EQ_TAPS Stage      WNS ps  TNS ps     Hold ps  Overflow  DRC    Area um2
===== =========== ======= ========== ======= ========== ======== ========= ====== ============
001   rfe         8/18/20 synthesis  -72 to  not read   not read                  8,609 to
                                     -143                                         14,292
002A  rfe         18      placement  -43.5   -6,240     +15.2
002B  rfe         18      placement  -188.2  -15,159    +10.5
002C  rfe         18      placement  -30.4   -2,182     +16.0    0.099
002D  rfe         18      route                                            3, 0
002E  rfe         18      placement  +12.3   0          +22.5
003-1 rfe         20      sign-off   +15.8   0          -0.9     0         0      25,044 die
003-2 rfe         20      sign-off   +4.2    0          +11.7    0         0      25,044 die
004   rfe         20      drop only                                        0      25,044 die
005   rfe         20      sign-off   -3.35   -3.35      +12.9    0         0      24,943 die
006   rfe         20      sign-off   +4.77   0          +12.9    0         0      24,943 die
007   rfe         20      sign-off   +4.77   0          +12.9    0         0      24,943 die
008   rfe         20      sign-off   +4.77   0          +12.9    0         0      24,943 die
009   rfe         20      sign-off   +3.85   0          +12.2    0         0      24,943 die
010   rfe         20      timing     +6.96   0          +13.2                     24,943 die
011   rfe         20      drop       +4.18   0          +7.62              0      24,943 die
012   rfe         20      timing     +7.57   0          +12.20                    24,943 die
013   rfe         20      timing     +10.35  0          +6.2                      24,943 die
014   rfe         20      sign-off   +15.62  0          +11.0    0         0      24,943 die
015   rfe         20      release    +15.62  0          +11.0    0         0      24,943 die
016   rfe-metal   20      sign-off   +15.62  0          +11.0    0         0      24,943 die
017   rfe-release 20      sign-off   +15.49  0          +11.0    0         0      24,943 die
018   rfe-release 20      release    +15.49  0          +11.0    0         0      24,943 die
019   rfe18       18      synthesis                                               23,032.49 die
020   rfe18       18      flow       +10.77  0          +6.81    0 short   0      23,032.49 die
022   rfe18       18      sign-off   +20.02  0          +7.25    0 short   0      23,032.49 die
023   rfe         20      rebuild                                                 24,943 die
024   rfe18       18      sign-off   +20.02  0          +7.25    0 short   0      23,032.49 die
025   rfe18       18      sign-off   +20.02  0          +7.25    0 short   0      23,032.49 die
026   rfe-release 20      release    +15.49  0          +11.0    0         0      24,943 die
026   rfe18       18      release    +20.02  0          +7.25    0 short   0      23,032.49 die
027   rfe18       18      power                                                   23,032.49 die
028   rfe18-power 18      sign-off   +15.41  0          +10.33   0 short   0      23,032.49 die
029   rfe-release 20      release    +15.49  0          +11.0    0         0      24,943 die
029   rfe18       18      release    +20.02  0          +7.25    0 short   0      23,032.49 die
029   rfe18-power 18      release    +15.41  0          +10.33   0 short   0      23,032.49 die
030   rfe18_1600  18      placement  -12.1   not read   -6.8                      23,032.49 die
030   rfe18_1600  18      timing     +14.16  0          +10.87                    23,032.49 die
031A  rfe18_1600  18      timing     +13.2   0          +12.1                     23,032.49 die
031B  rfe18_1600  18      timing     +4.5    0          +12.1                     23,032.49 die
031C  rfe18_1600  18      sign-off   +6.82   0          +9.88              0      23,032.49 die
031D  rfe18_1600  18      timing     +6.5    0          +10.1                     23,032.49 die
032   rfe18_1600  18      sign-off   +6.47   0          +10.12             0      23,032.49 die
033   rfe18_1600  18      release    +6.47   0          +10.12             0      23,032.49 die
034   rfe18_1600  18      bench trace                                             23,032.49 die
035   rfe18_1600  18      bench                                                   23,032.49 die
036   rfe18_1600  18      sign-off   +6.47   0          +10.12             0      23,032.49 die
037   rfe18_1600  18      release    +6.47   0          +10.12             0      23,032.49 die
038   rfe-release 20      sign-off   +15.18  0          +12.36   0 short   0      24,943 die
038   rfe18       18      sign-off   +17.36  0          +10.03   0 short   0      23,032.49 die
038   rfe18-power 18      sign-off   +17.42  0          +11.78   0 short   0      23,032.49 die
038   rfe18_1600  18      sign-off   +12.11  0          +12.02   0 short   0      23,032.49 die
039   rfe-release 20      release    +15.18  0          +12.36   0 short   0      24,943 die
039   rfe18       18      release    +17.36  0          +10.03   0 short   0      23,032.49 die
039   rfe18-power 18      release    +17.42  0          +11.78   0 short   0      23,032.49 die
039   rfe18_1600  18      release    +12.11  0          +12.02   0 short   0      23,032.49 die
===== =========== ======= ========== ======= ========== ======== ========= ====== ============
