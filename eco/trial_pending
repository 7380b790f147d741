# Known misses of the connection trial (eco/trial.mk), one row a part and item, with the reason
neston_iqc:upper_layers  the router moves the M6 and M7 wires of nets that the trial does not route (54 on flow-20, 187 on flow-16), in the crowded north strip where the access and framing clusters stand, to make way for the trial's 460 nets; every one of the trial's own nets stays on M2 to M5. The fix stage holds those nets as dont_touch, which the router does not keep to, and with their wire type FIXED it ended with 805 violations (flow-16). A fix of the full eight clusters would therefore change M6, M7, V5 and V6
neston_iqc:tap_reserve/SS  flow-20 at 1.5 GHz: in_valid -7.1 ps after the trial, against 15 ps of reserve. Its tapped net grows from 3.5 to 23.2 um in the trial's routing, and the register's path to the update engine's clock-gate enable loses 29.2 ps; why the net grows so much on this placement is not found yet. The reserve is sized for the longest tap of release 1.4's placement, and the other eleven taps stay positive after the trial
neston_iqc_l4:upper_layers  as neston_iqc:upper_layers on l4-9 (274 nets: 271 moved by the router, and three of the trial's own, among them two spare nets of access1 and framing3 that l4-9 routed on M6 or M7); the four-lane part keeps its release 1.5 spare routing (SPARE_NETS_LOW = 0)
neston_iqc_l4:tap_reserve/SS  l4-9 at 1.4 GHz: in_valid -8.2 ps after the trial, against 15 ps of reserve (-5.0 ps on l4-4, +3.3 ps on l4-8). As on revision B, its tapped net grows in the trial's routing (8.2 to 26.6 um here), and the register's path to the estimator's rotation context loses 31.0 ps; why the net grows so much is not found yet
