# ==========================================================================
# frc_eco_frozen.toml  Frozen-check exceptions of the functional ECO
# ==========================================================================

# Written by eco/p3/frozen_except.py from the ECO stage's figures
# (make frozen-except). The cells of r37 listed first drive nothing
# once the changed cones are replaced and were swept; the rest are the
# new registers, clock gates and leaf buffers on the clock tree.
[frozen]
except = [
    "_35762_",
    "_36908_",
    "_36944_",
    "_36945_",
    "_36946_",
    "_36947_",
    "_36950_",
    "_38691_",
    "_38700_",
    "_38701_",
    "_38702_",
    "_38703_",
    "_38704_",
    "_38705_",
    "_38706_",
    "_39971_",
    "_39985_",
    "_39986_",
    "_39987_",
    "_40009_",
    "_40010_",
    "_40015_",
    "_40016_",
    "_40017_",
    "_40028_",
    "_40032_",
    "_40039_",
    "_40040_",
    "_40041_",
    "_40062_",
    "_40063_",
    "_40064_",
    "_40065_",
    "_40082_",
    "_40083_",
    "_40086_",
    "_40087_",
    "_40088_",
    "_40089_",
    "_40090_",
    "_40096_",
    "_40107_",
    "_40113_",
    "_40114_",
    "_40115_",
    "_40116_",
    "_40136_",
    "_40137_",
    "_40138_",
    "_40139_",
    "_40140_",
    "_40141_",
    "_40142_",
    "_40156_",
    "_40157_",
    "_40158_",
    "_40159_",
    "_40160_",
    "_40161_",
    "_40162_",
    "_40179_",
    "_40180_",
    "_40182_",
    "_40183_",
    "_40184_",
    "_40185_",
    "_40196_",
    "_40205_",
    "_40207_",
    "_40215_",
    "_40216_",
    "_40217_",
    "_40218_",
    "_40219_",
    "_40465_",
    "_61275_",
    "_61276_",
    "_61277_",
    "_61278_",
    "_61279_",
    "_61280_",
    "_61281_",
    "_61283_",
    "_61284_",
    "_61285_",
    "_61286_",
    "_61287_",
    "_61288_",
    "_61289_",
    "_61290_",
    "_61291_",
    "_61293_",
    "_61294_",
    "_61295_",
    "_61296_",
    "_61297_",
    "_61298_",
    "_61299_",
    "_61300_",
    "_61301_",
    "_61302_",
    "_61303_",
    "_61304_",
    "_61305_",
    "_61306_",
    "_61308_",
    "_61309_",
    "_61310_",
    "_61311_",
    "_61312_",
    "_61313_",
    "_61315_",
    "_61316_",
    "_61317_",
    "_61318_",
    "_61320_",
    "_61321_",
    "_61322_",
    "_61323_",
    "_61324_",
    "_61325_",
    "_61326_",
    "_61327_",
    "_61329_",
    "_61331_",
    "_61332_",
    "_61333_",
    "_61335_",
    "_61336_",
    "_61337_",
    "_61338_",
    "_61340_",
    "_61341_",
    "_61342_",
    "_61343_",
    "_61344_",
    "_61345_",
    "_61346_",
    "_61347_",
    "_62863_",
    "_62865_",
    "_62869_",
    "_62932_",
    "hold17887",
    "hold20371",
    "rebuffer15671",
    "rebuffer4007",
    "rebuffer4008",
    "rebuffer5264",
    "rebuffer5351",
    "rebuffer5664",
    "rebuffer5665",
    "rebuffer5666",
    "rebuffer5667",
    "rebuffer5668",
    "rebuffer5669",
    "clkbuf_leaf_p3_1",
    "clkbuf_leaf_p3_10",
    "clkbuf_leaf_p3_11",
    "clkbuf_leaf_p3_12",
    "clkbuf_leaf_p3_13",
    "clkbuf_leaf_p3_14",
    "clkbuf_leaf_p3_15",
    "clkbuf_leaf_p3_16",
    "clkbuf_leaf_p3_17",
    "clkbuf_leaf_p3_18",
    "clkbuf_leaf_p3_19",
    "clkbuf_leaf_p3_2",
    "clkbuf_leaf_p3_20",
    "clkbuf_leaf_p3_21",
    "clkbuf_leaf_p3_22",
    "clkbuf_leaf_p3_23",
    "clkbuf_leaf_p3_24",
    "clkbuf_leaf_p3_25",
    "clkbuf_leaf_p3_26",
    "clkbuf_leaf_p3_27",
    "clkbuf_leaf_p3_28",
    "clkbuf_leaf_p3_29",
    "clkbuf_leaf_p3_3",
    "clkbuf_leaf_p3_4",
    "clkbuf_leaf_p3_5",
    "clkbuf_leaf_p3_6",
    "clkbuf_leaf_p3_7",
    "clkbuf_leaf_p3_8",
    "clkbuf_leaf_p3_9",
    "u_config_port.g_mode[0].u_hsync_width.u_gate.u_cell",
    "u_config_port.g_mode[0].u_hsync_width.value[0]$_DFF_PP0_",
    "u_config_port.g_mode[0].u_hsync_width.value[10]$_DFF_PP0_",
    "u_config_port.g_mode[0].u_hsync_width.value[11]$_DFF_PP0_",
    "u_config_port.g_mode[0].u_hsync_width.value[1]$_DFF_PP0_",
    "u_config_port.g_mode[0].u_hsync_width.value[2]$_DFF_PP0_",
    "u_config_port.g_mode[0].u_hsync_width.value[3]$_DFF_PP0_",
    "u_config_port.g_mode[0].u_hsync_width.value[4]$_DFF_PP0_",
    "u_config_port.g_mode[0].u_hsync_width.value[5]$_DFF_PP0_",
    "u_config_port.g_mode[0].u_hsync_width.value[6]$_DFF_PP0_",
    "u_config_port.g_mode[0].u_hsync_width.value[7]$_DFF_PP0_",
    "u_config_port.g_mode[0].u_hsync_width.value[8]$_DFF_PP0_",
    "u_config_port.g_mode[0].u_hsync_width.value[9]$_DFF_PP0_",
    "u_config_port.g_mode[1].u_hsync_width.u_gate.u_cell",
    "u_config_port.g_mode[1].u_hsync_width.value[0]$_DFF_PP0_",
    "u_config_port.g_mode[1].u_hsync_width.value[10]$_DFF_PP0_",
    "u_config_port.g_mode[1].u_hsync_width.value[11]$_DFF_PP0_",
    "u_config_port.g_mode[1].u_hsync_width.value[1]$_DFF_PP0_",
    "u_config_port.g_mode[1].u_hsync_width.value[2]$_DFF_PP0_",
    "u_config_port.g_mode[1].u_hsync_width.value[3]$_DFF_PP0_",
    "u_config_port.g_mode[1].u_hsync_width.value[4]$_DFF_PP0_",
    "u_config_port.g_mode[1].u_hsync_width.value[5]$_DFF_PP0_",
    "u_config_port.g_mode[1].u_hsync_width.value[6]$_DFF_PP0_",
    "u_config_port.g_mode[1].u_hsync_width.value[7]$_DFF_PP0_",
    "u_config_port.g_mode[1].u_hsync_width.value[8]$_DFF_PP0_",
    "u_config_port.g_mode[1].u_hsync_width.value[9]$_DFF_PP0_",
    "u_config_port.g_mode[2].u_hsync_width.u_gate.u_cell",
    "u_config_port.g_mode[2].u_hsync_width.value[0]$_DFF_PP0_",
    "u_config_port.g_mode[2].u_hsync_width.value[10]$_DFF_PP0_",
    "u_config_port.g_mode[2].u_hsync_width.value[11]$_DFF_PP0_",
    "u_config_port.g_mode[2].u_hsync_width.value[1]$_DFF_PP0_",
    "u_config_port.g_mode[2].u_hsync_width.value[2]$_DFF_PP0_",
    "u_config_port.g_mode[2].u_hsync_width.value[3]$_DFF_PP0_",
    "u_config_port.g_mode[2].u_hsync_width.value[4]$_DFF_PP0_",
    "u_config_port.g_mode[2].u_hsync_width.value[5]$_DFF_PP0_",
    "u_config_port.g_mode[2].u_hsync_width.value[6]$_DFF_PP0_",
    "u_config_port.g_mode[2].u_hsync_width.value[7]$_DFF_PP0_",
    "u_config_port.g_mode[2].u_hsync_width.value[8]$_DFF_PP0_",
    "u_config_port.g_mode[2].u_hsync_width.value[9]$_DFF_PP0_",
    "u_config_port.g_mode[3].u_hsync_width.u_gate.u_cell",
    "u_config_port.g_mode[3].u_hsync_width.value[0]$_DFF_PP0_",
    "u_config_port.g_mode[3].u_hsync_width.value[10]$_DFF_PP0_",
    "u_config_port.g_mode[3].u_hsync_width.value[11]$_DFF_PP0_",
    "u_config_port.g_mode[3].u_hsync_width.value[1]$_DFF_PP0_",
    "u_config_port.g_mode[3].u_hsync_width.value[2]$_DFF_PP0_",
    "u_config_port.g_mode[3].u_hsync_width.value[3]$_DFF_PP0_",
    "u_config_port.g_mode[3].u_hsync_width.value[4]$_DFF_PP0_",
    "u_config_port.g_mode[3].u_hsync_width.value[5]$_DFF_PP0_",
    "u_config_port.g_mode[3].u_hsync_width.value[6]$_DFF_PP0_",
    "u_config_port.g_mode[3].u_hsync_width.value[7]$_DFF_PP0_",
    "u_config_port.g_mode[3].u_hsync_width.value[8]$_DFF_PP0_",
    "u_config_port.g_mode[3].u_hsync_width.value[9]$_DFF_PP0_",
    "u_config_port.g_mode[4].u_hsync_width.u_gate.u_cell",
    "u_config_port.g_mode[4].u_hsync_width.value[0]$_DFF_PP0_",
    "u_config_port.g_mode[4].u_hsync_width.value[10]$_DFF_PP0_",
    "u_config_port.g_mode[4].u_hsync_width.value[11]$_DFF_PP0_",
    "u_config_port.g_mode[4].u_hsync_width.value[1]$_DFF_PP0_",
    "u_config_port.g_mode[4].u_hsync_width.value[2]$_DFF_PP0_",
    "u_config_port.g_mode[4].u_hsync_width.value[3]$_DFF_PP0_",
    "u_config_port.g_mode[4].u_hsync_width.value[4]$_DFF_PP0_",
    "u_config_port.g_mode[4].u_hsync_width.value[5]$_DFF_PP0_",
    "u_config_port.g_mode[4].u_hsync_width.value[6]$_DFF_PP0_",
    "u_config_port.g_mode[4].u_hsync_width.value[7]$_DFF_PP0_",
    "u_config_port.g_mode[4].u_hsync_width.value[8]$_DFF_PP0_",
    "u_config_port.g_mode[4].u_hsync_width.value[9]$_DFF_PP0_",
    "u_config_port.g_mode[5].u_hsync_width.u_gate.u_cell",
    "u_config_port.g_mode[5].u_hsync_width.value[0]$_DFF_PP0_",
    "u_config_port.g_mode[5].u_hsync_width.value[10]$_DFF_PP0_",
    "u_config_port.g_mode[5].u_hsync_width.value[11]$_DFF_PP0_",
    "u_config_port.g_mode[5].u_hsync_width.value[1]$_DFF_PP0_",
    "u_config_port.g_mode[5].u_hsync_width.value[2]$_DFF_PP0_",
    "u_config_port.g_mode[5].u_hsync_width.value[3]$_DFF_PP0_",
    "u_config_port.g_mode[5].u_hsync_width.value[4]$_DFF_PP0_",
    "u_config_port.g_mode[5].u_hsync_width.value[5]$_DFF_PP0_",
    "u_config_port.g_mode[5].u_hsync_width.value[6]$_DFF_PP0_",
    "u_config_port.g_mode[5].u_hsync_width.value[7]$_DFF_PP0_",
    "u_config_port.g_mode[5].u_hsync_width.value[8]$_DFF_PP0_",
    "u_config_port.g_mode[5].u_hsync_width.value[9]$_DFF_PP0_",
    "u_config_port.g_mode[6].u_hsync_width.u_gate.u_cell",
    "u_config_port.g_mode[6].u_hsync_width.value[0]$_DFF_PP0_",
    "u_config_port.g_mode[6].u_hsync_width.value[10]$_DFF_PP0_",
    "u_config_port.g_mode[6].u_hsync_width.value[11]$_DFF_PP0_",
    "u_config_port.g_mode[6].u_hsync_width.value[1]$_DFF_PP0_",
    "u_config_port.g_mode[6].u_hsync_width.value[2]$_DFF_PP0_",
    "u_config_port.g_mode[6].u_hsync_width.value[3]$_DFF_PP0_",
    "u_config_port.g_mode[6].u_hsync_width.value[4]$_DFF_PP0_",
    "u_config_port.g_mode[6].u_hsync_width.value[5]$_DFF_PP0_",
    "u_config_port.g_mode[6].u_hsync_width.value[6]$_DFF_PP0_",
    "u_config_port.g_mode[6].u_hsync_width.value[7]$_DFF_PP0_",
    "u_config_port.g_mode[6].u_hsync_width.value[8]$_DFF_PP0_",
    "u_config_port.g_mode[6].u_hsync_width.value[9]$_DFF_PP0_",
    "u_config_port.g_mode[7].u_hsync_width.u_gate.u_cell",
    "u_config_port.g_mode[7].u_hsync_width.value[0]$_DFF_PP0_",
    "u_config_port.g_mode[7].u_hsync_width.value[10]$_DFF_PP0_",
    "u_config_port.g_mode[7].u_hsync_width.value[11]$_DFF_PP0_",
    "u_config_port.g_mode[7].u_hsync_width.value[1]$_DFF_PP0_",
    "u_config_port.g_mode[7].u_hsync_width.value[2]$_DFF_PP0_",
    "u_config_port.g_mode[7].u_hsync_width.value[3]$_DFF_PP0_",
    "u_config_port.g_mode[7].u_hsync_width.value[4]$_DFF_PP0_",
    "u_config_port.g_mode[7].u_hsync_width.value[5]$_DFF_PP0_",
    "u_config_port.g_mode[7].u_hsync_width.value[6]$_DFF_PP0_",
    "u_config_port.g_mode[7].u_hsync_width.value[7]$_DFF_PP0_",
    "u_config_port.g_mode[7].u_hsync_width.value[8]$_DFF_PP0_",
    "u_config_port.g_mode[7].u_hsync_width.value[9]$_DFF_PP0_",
    "u_timing_controller.u_matcher.bounds_width_lower[0]$_DFF_PP0_",
    "u_timing_controller.u_matcher.bounds_width_lower[10]$_DFF_PP0_",
    "u_timing_controller.u_matcher.bounds_width_lower[11]$_DFF_PP0_",
    "u_timing_controller.u_matcher.bounds_width_lower[1]$_DFF_PP0_",
    "u_timing_controller.u_matcher.bounds_width_lower[2]$_DFF_PP0_",
    "u_timing_controller.u_matcher.bounds_width_lower[3]$_DFF_PP0_",
    "u_timing_controller.u_matcher.bounds_width_lower[4]$_DFF_PP0_",
    "u_timing_controller.u_matcher.bounds_width_lower[5]$_DFF_PP0_",
    "u_timing_controller.u_matcher.bounds_width_lower[6]$_DFF_PP0_",
    "u_timing_controller.u_matcher.bounds_width_lower[7]$_DFF_PP0_",
    "u_timing_controller.u_matcher.bounds_width_lower[8]$_DFF_PP0_",
    "u_timing_controller.u_matcher.bounds_width_lower[9]$_DFF_PP0_",
    "u_timing_controller.u_matcher.bounds_width_upper[0]$_DFF_PP1_",
    "u_timing_controller.u_matcher.bounds_width_upper[10]$_DFF_PP1_",
    "u_timing_controller.u_matcher.bounds_width_upper[11]$_DFF_PP1_",
    "u_timing_controller.u_matcher.bounds_width_upper[1]$_DFF_PP1_",
    "u_timing_controller.u_matcher.bounds_width_upper[2]$_DFF_PP1_",
    "u_timing_controller.u_matcher.bounds_width_upper[3]$_DFF_PP1_",
    "u_timing_controller.u_matcher.bounds_width_upper[4]$_DFF_PP1_",
    "u_timing_controller.u_matcher.bounds_width_upper[5]$_DFF_PP1_",
    "u_timing_controller.u_matcher.bounds_width_upper[6]$_DFF_PP1_",
    "u_timing_controller.u_matcher.bounds_width_upper[7]$_DFF_PP1_",
    "u_timing_controller.u_matcher.bounds_width_upper[8]$_DFF_PP1_",
    "u_timing_controller.u_matcher.bounds_width_upper[9]$_DFF_PP1_",
    "u_timing_controller.u_matcher.select_width[0]$_DFF_PP0_",
    "u_timing_controller.u_matcher.select_width[10]$_DFF_PP0_",
    "u_timing_controller.u_matcher.select_width[11]$_DFF_PP0_",
    "u_timing_controller.u_matcher.select_width[1]$_DFF_PP0_",
    "u_timing_controller.u_matcher.select_width[2]$_DFF_PP0_",
    "u_timing_controller.u_matcher.select_width[3]$_DFF_PP0_",
    "u_timing_controller.u_matcher.select_width[4]$_DFF_PP0_",
    "u_timing_controller.u_matcher.select_width[5]$_DFF_PP0_",
    "u_timing_controller.u_matcher.select_width[6]$_DFF_PP0_",
    "u_timing_controller.u_matcher.select_width[7]$_DFF_PP0_",
    "u_timing_controller.u_matcher.select_width[8]$_DFF_PP0_",
    "u_timing_controller.u_matcher.select_width[9]$_DFF_PP0_",
    "u_timing_controller.u_matcher.tolerance_width[0]$_DFF_PP0_",
    "u_timing_controller.u_matcher.tolerance_width[10]$_DFF_PP0_",
    "u_timing_controller.u_matcher.tolerance_width[11]$_DFF_PP0_",
    "u_timing_controller.u_matcher.tolerance_width[1]$_DFF_PP0_",
    "u_timing_controller.u_matcher.tolerance_width[2]$_DFF_PP0_",
    "u_timing_controller.u_matcher.tolerance_width[3]$_DFF_PP0_",
    "u_timing_controller.u_matcher.tolerance_width[4]$_DFF_PP0_",
    "u_timing_controller.u_matcher.tolerance_width[5]$_DFF_PP0_",
    "u_timing_controller.u_matcher.tolerance_width[6]$_DFF_PP0_",
    "u_timing_controller.u_matcher.tolerance_width[7]$_DFF_PP0_",
    "u_timing_controller.u_matcher.tolerance_width[8]$_DFF_PP0_",
    "u_timing_controller.u_matcher.tolerance_width[9]$_DFF_PP0_",
    "u_timing_controller.u_matcher.width_lower[0]$_DFFE_PP0P_",
    "u_timing_controller.u_matcher.width_lower[10]$_DFFE_PP0P_",
    "u_timing_controller.u_matcher.width_lower[11]$_DFFE_PP0P_",
    "u_timing_controller.u_matcher.width_lower[1]$_DFFE_PP0P_",
    "u_timing_controller.u_matcher.width_lower[2]$_DFFE_PP0P_",
    "u_timing_controller.u_matcher.width_lower[3]$_DFFE_PP0P_",
    "u_timing_controller.u_matcher.width_lower[4]$_DFFE_PP0P_",
    "u_timing_controller.u_matcher.width_lower[5]$_DFFE_PP0P_",
    "u_timing_controller.u_matcher.width_lower[6]$_DFFE_PP0P_",
    "u_timing_controller.u_matcher.width_lower[7]$_DFFE_PP0P_",
    "u_timing_controller.u_matcher.width_lower[8]$_DFFE_PP0P_",
    "u_timing_controller.u_matcher.width_lower[9]$_DFFE_PP0P_",
    "u_timing_controller.u_matcher.width_tolerance[0]$_DFF_PP0_",
    "u_timing_controller.u_matcher.width_tolerance[1]$_DFF_PP0_",
    "u_timing_controller.u_matcher.width_tolerance[2]$_DFF_PP0_",
    "u_timing_controller.u_matcher.width_tolerance[3]$_DFF_PP0_",
    "u_timing_controller.u_matcher.width_tolerance[4]$_DFF_PP0_",
    "u_timing_controller.u_matcher.width_tolerance[5]$_DFF_PP0_",
    "u_timing_controller.u_matcher.width_tolerance[6]$_DFF_PP0_",
    "u_timing_controller.u_matcher.width_tolerance[7]$_DFF_PP0_",
    "u_timing_controller.u_matcher.width_tolerance[8]$_DFF_PP0_",
    "u_timing_controller.u_matcher.width_tolerance[9]$_DFF_PP0_",
    "u_timing_controller.u_matcher.width_upper[0]$_DFFE_PP1P_",
    "u_timing_controller.u_matcher.width_upper[10]$_DFFE_PP1P_",
    "u_timing_controller.u_matcher.width_upper[11]$_DFFE_PP1P_",
    "u_timing_controller.u_matcher.width_upper[1]$_DFFE_PP1P_",
    "u_timing_controller.u_matcher.width_upper[2]$_DFFE_PP1P_",
    "u_timing_controller.u_matcher.width_upper[3]$_DFFE_PP1P_",
    "u_timing_controller.u_matcher.width_upper[4]$_DFFE_PP1P_",
    "u_timing_controller.u_matcher.width_upper[5]$_DFFE_PP1P_",
    "u_timing_controller.u_matcher.width_upper[6]$_DFFE_PP1P_",
    "u_timing_controller.u_matcher.width_upper[7]$_DFFE_PP1P_",
    "u_timing_controller.u_matcher.width_upper[8]$_DFFE_PP1P_",
    "u_timing_controller.u_matcher.width_upper[9]$_DFFE_PP1P_",
    "u_timing_controller.u_period.u_width_gate.u_cell",
    "u_timing_controller.u_period.width[0]$_DFF_PP0_",
    "u_timing_controller.u_period.width[10]$_DFF_PP0_",
    "u_timing_controller.u_period.width[11]$_DFF_PP0_",
    "u_timing_controller.u_period.width[1]$_DFF_PP0_",
    "u_timing_controller.u_period.width[2]$_DFF_PP0_",
    "u_timing_controller.u_period.width[3]$_DFF_PP0_",
    "u_timing_controller.u_period.width[4]$_DFF_PP0_",
    "u_timing_controller.u_period.width[5]$_DFF_PP0_",
    "u_timing_controller.u_period.width[6]$_DFF_PP0_",
    "u_timing_controller.u_period.width[7]$_DFF_PP0_",
    "u_timing_controller.u_period.width[8]$_DFF_PP0_",
    "u_timing_controller.u_period.width[9]$_DFF_PP0_",
    "u_timing_controller.u_period.width_open$_DFFE_PP0P_",
    "u_timing_controller.u_period.width_update$_DFF_PP0_"
]
