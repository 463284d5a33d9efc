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
    "_36879_",
    "_36882_",
    "_36883_",
    "_36886_",
    "_36887_",
    "_36890_",
    "_36891_",
    "_36894_",
    "_36895_",
    "_36897_",
    "_36898_",
    "_36899_",
    "_36900_",
    "_36901_",
    "_36902_",
    "_36903_",
    "_36904_",
    "_36906_",
    "_36907_",
    "_36908_",
    "_36911_",
    "_36912_",
    "_36915_",
    "_36916_",
    "_36917_",
    "_36918_",
    "_36919_",
    "_36920_",
    "_36921_",
    "_36922_",
    "_36923_",
    "_36924_",
    "_36925_",
    "_36926_",
    "_36927_",
    "_36928_",
    "_36930_",
    "_36933_",
    "_36934_",
    "_36935_",
    "_36936_",
    "_36937_",
    "_36938_",
    "_36939_",
    "_36940_",
    "_36941_",
    "_36942_",
    "_36943_",
    "_36944_",
    "_36945_",
    "_36946_",
    "_36947_",
    "_36950_",
    "_37049_",
    "_38051_",
    "_38691_",
    "_38700_",
    "_38701_",
    "_38702_",
    "_38703_",
    "_38704_",
    "_38705_",
    "_38706_",
    "_38920_",
    "_39003_",
    "_39012_",
    "_39932_",
    "_39933_",
    "_39934_",
    "_39935_",
    "_39936_",
    "_39937_",
    "_39940_",
    "_39941_",
    "_39942_",
    "_39943_",
    "_39944_",
    "_39945_",
    "_39946_",
    "_39947_",
    "_39948_",
    "_39951_",
    "_39952_",
    "_39953_",
    "_39954_",
    "_39956_",
    "_39957_",
    "_39958_",
    "_39959_",
    "_39960_",
    "_39961_",
    "_39962_",
    "_39963_",
    "_39964_",
    "_39965_",
    "_39966_",
    "_39967_",
    "_39968_",
    "_39969_",
    "_39970_",
    "_39971_",
    "_39972_",
    "_39973_",
    "_39974_",
    "_39975_",
    "_39976_",
    "_39978_",
    "_39980_",
    "_39981_",
    "_39982_",
    "_39983_",
    "_39984_",
    "_39985_",
    "_39986_",
    "_39987_",
    "_39988_",
    "_39989_",
    "_39990_",
    "_39991_",
    "_39992_",
    "_39995_",
    "_39998_",
    "_40001_",
    "_40004_",
    "_40005_",
    "_40006_",
    "_40007_",
    "_40008_",
    "_40009_",
    "_40010_",
    "_40011_",
    "_40012_",
    "_40013_",
    "_40014_",
    "_40015_",
    "_40016_",
    "_40017_",
    "_40018_",
    "_40019_",
    "_40020_",
    "_40021_",
    "_40022_",
    "_40023_",
    "_40024_",
    "_40025_",
    "_40026_",
    "_40027_",
    "_40028_",
    "_40029_",
    "_40030_",
    "_40031_",
    "_40032_",
    "_40035_",
    "_40036_",
    "_40037_",
    "_40038_",
    "_40039_",
    "_40040_",
    "_40041_",
    "_40042_",
    "_40043_",
    "_40044_",
    "_40045_",
    "_40046_",
    "_40047_",
    "_40048_",
    "_40049_",
    "_40050_",
    "_40051_",
    "_40052_",
    "_40053_",
    "_40054_",
    "_40055_",
    "_40057_",
    "_40058_",
    "_40059_",
    "_40060_",
    "_40061_",
    "_40062_",
    "_40063_",
    "_40064_",
    "_40065_",
    "_40066_",
    "_40068_",
    "_40069_",
    "_40070_",
    "_40071_",
    "_40072_",
    "_40073_",
    "_40074_",
    "_40075_",
    "_40076_",
    "_40077_",
    "_40078_",
    "_40079_",
    "_40080_",
    "_40081_",
    "_40082_",
    "_40083_",
    "_40085_",
    "_40086_",
    "_40087_",
    "_40088_",
    "_40089_",
    "_40090_",
    "_40091_",
    "_40093_",
    "_40094_",
    "_40095_",
    "_40096_",
    "_40097_",
    "_40098_",
    "_40099_",
    "_40100_",
    "_40101_",
    "_40102_",
    "_40103_",
    "_40104_",
    "_40105_",
    "_40106_",
    "_40107_",
    "_40108_",
    "_40109_",
    "_40110_",
    "_40111_",
    "_40112_",
    "_40113_",
    "_40114_",
    "_40115_",
    "_40116_",
    "_40117_",
    "_40118_",
    "_40119_",
    "_40120_",
    "_40121_",
    "_40122_",
    "_40123_",
    "_40124_",
    "_40125_",
    "_40126_",
    "_40127_",
    "_40128_",
    "_40129_",
    "_40130_",
    "_40131_",
    "_40132_",
    "_40133_",
    "_40134_",
    "_40135_",
    "_40136_",
    "_40137_",
    "_40138_",
    "_40139_",
    "_40140_",
    "_40141_",
    "_40142_",
    "_40143_",
    "_40144_",
    "_40145_",
    "_40146_",
    "_40147_",
    "_40148_",
    "_40149_",
    "_40150_",
    "_40151_",
    "_40152_",
    "_40153_",
    "_40154_",
    "_40155_",
    "_40156_",
    "_40157_",
    "_40158_",
    "_40159_",
    "_40160_",
    "_40161_",
    "_40162_",
    "_40163_",
    "_40164_",
    "_40165_",
    "_40166_",
    "_40167_",
    "_40168_",
    "_40169_",
    "_40170_",
    "_40171_",
    "_40172_",
    "_40173_",
    "_40174_",
    "_40175_",
    "_40176_",
    "_40177_",
    "_40178_",
    "_40179_",
    "_40180_",
    "_40181_",
    "_40182_",
    "_40183_",
    "_40184_",
    "_40185_",
    "_40186_",
    "_40187_",
    "_40188_",
    "_40189_",
    "_40190_",
    "_40191_",
    "_40192_",
    "_40193_",
    "_40194_",
    "_40195_",
    "_40196_",
    "_40197_",
    "_40198_",
    "_40199_",
    "_40200_",
    "_40201_",
    "_40202_",
    "_40203_",
    "_40204_",
    "_40205_",
    "_40206_",
    "_40207_",
    "_40208_",
    "_40209_",
    "_40210_",
    "_40211_",
    "_40212_",
    "_40213_",
    "_40214_",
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
    "_61307_",
    "_61308_",
    "_61309_",
    "_61310_",
    "_61311_",
    "_61312_",
    "_61313_",
    "_61314_",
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
    "_61328_",
    "_61329_",
    "_61330_",
    "_61331_",
    "_61332_",
    "_61333_",
    "_61335_",
    "_61336_",
    "_61337_",
    "_61338_",
    "_61339_",
    "_61340_",
    "_61341_",
    "_61342_",
    "_61343_",
    "_61344_",
    "_61345_",
    "_61346_",
    "_61347_",
    "_61700_",
    "_61701_",
    "_61702_",
    "_61703_",
    "_61704_",
    "_61705_",
    "_61706_",
    "_61707_",
    "_61708_",
    "_61709_",
    "_61710_",
    "_61711_",
    "_61712_",
    "_61713_",
    "_61714_",
    "_61715_",
    "_61716_",
    "_61717_",
    "_61718_",
    "_61719_",
    "_61720_",
    "_61721_",
    "_61722_",
    "_61723_",
    "_61724_",
    "_61725_",
    "_61727_",
    "_61728_",
    "_61730_",
    "_61732_",
    "_61733_",
    "_61734_",
    "_61735_",
    "_61736_",
    "_61737_",
    "_61738_",
    "_61739_",
    "_61740_",
    "_61741_",
    "_61742_",
    "_61743_",
    "_61744_",
    "_61745_",
    "_61746_",
    "_61747_",
    "_61748_",
    "_61749_",
    "_62863_",
    "_62865_",
    "_62869_",
    "_62932_",
    "hold17887",
    "hold20371",
    "rebuffer10169",
    "rebuffer10562",
    "rebuffer10567",
    "rebuffer15335",
    "rebuffer15336",
    "rebuffer15541",
    "rebuffer15560",
    "rebuffer15583",
    "rebuffer15585",
    "rebuffer15586",
    "rebuffer15591",
    "rebuffer15613",
    "rebuffer15671",
    "rebuffer4007",
    "rebuffer4008",
    "rebuffer4813",
    "rebuffer5033",
    "rebuffer5073",
    "rebuffer5074",
    "rebuffer5076",
    "rebuffer5078",
    "rebuffer5100",
    "rebuffer5232",
    "rebuffer5245",
    "rebuffer5263",
    "rebuffer5264",
    "rebuffer5311",
    "rebuffer5350",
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
    "clkbuf_leaf_p3_30",
    "clkbuf_leaf_p3_31",
    "clkbuf_leaf_p3_32",
    "clkbuf_leaf_p3_33",
    "clkbuf_leaf_p3_34",
    "clkbuf_leaf_p3_35",
    "clkbuf_leaf_p3_36",
    "clkbuf_leaf_p3_37",
    "clkbuf_leaf_p3_4",
    "clkbuf_leaf_p3_5",
    "clkbuf_leaf_p3_6",
    "clkbuf_leaf_p3_7",
    "clkbuf_leaf_p3_8",
    "clkbuf_leaf_p3_9",
    "clkbuf_p3_delay_1",
    "clkbuf_p3_delay_10",
    "clkbuf_p3_delay_11",
    "clkbuf_p3_delay_2",
    "clkbuf_p3_delay_3",
    "clkbuf_p3_delay_4",
    "clkbuf_p3_delay_5",
    "clkbuf_p3_delay_6",
    "clkbuf_p3_delay_7",
    "clkbuf_p3_delay_8",
    "clkbuf_p3_delay_9",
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
    "u_timing_controller.u_matcher.u_bounds_gate.u_cell_p3",
    "u_timing_controller.u_matcher.u_result_gate.u_cell_p3",
    "u_timing_controller.u_matcher.u_select_gate.u_cell_p3",
    "u_timing_controller.u_matcher.u_tolerance_gate.u_cell_p3",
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
