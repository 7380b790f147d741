# Known misses of the connection trial (eco/trial.mk), one row a part and item, with the reason
neston_iqc:upper_layers  the router moves the M6 and M7 wires of about 190 nets that the trial does not route (187 on flow-16), in the crowded north strip where the access and framing clusters stand, to make way for the trial's 457 nets; every one of the trial's own nets stays on M2 to M5. The fix stage holds those nets as dont_touch, which the router does not keep to, and with their wire type FIXED it ended with 805 violations. A fix of the full eight clusters would therefore change M6, M7, V5 and V6
neston_iqc_l4:upper_layers  as neston_iqc:upper_layers on l4-4 (331 nets, 328 of them moved by the router), and three tie nets of framing1 that l4-4 routed on M6 and that the trial takes apart; l4-4 keeps its released spare nets (SPARE_NETS_LOW = 0)
neston_iqc_l4:tap_reserve/SS  l4-4 at 1.4 GHz: in_valid -5.0 ps, in_start -0.8 ps and in_block -2.3 ps after the trial, against 15 ps of reserve. The cost comes from nets that the router moved on the tapped registers' paths (in_block's own tapped net grew from 3.7 to 3.8 um and lost 28.9 ps), which revision B's routing reserve over the clusters keeps lower (+8.1 ps at 1.5 GHz)
