# Written by eco/frozen_except.py from the ECO stage's edits; do not edit.
[frozen]
except = [
  # cells of the CSR's old fan-in cones, removed (589)
  "_10820_",
  "_10821_",
  "_10822_",
  "_10823_",
  "_10824_",
  "_10825_",
  "_10826_",
  "_12933_",
  "_13093_",
  "_13094_",
  "_13095_",
  "_13096_",
  "_13097_",
  "_13306_",
  "_13583_",
  "_13584_",
  "_13585_",
  "_13586_",
  "_13587_",
  "_14814_",
  "_14815_",
  "_14816_",
  "_14817_",
  "_14818_",
  "_14819_",
  "_14820_",
  "_14821_",
  "_14822_",
  "_14823_",
  "_14824_",
  "_14825_",
  "_14826_",
  "_14827_",
  "_14828_",
  "_14830_",
  "_14831_",
  "_14832_",
  "_14833_",
  "_14834_",
  "_14835_",
  "_14836_",
  "_14837_",
  "_14838_",
  "_14839_",
  "_14840_",
  "_14841_",
  "_14842_",
  "_14843_",
  "_14844_",
  "_14845_",
  "_14846_",
  "_14847_",
  "_14848_",
  "_14849_",
  "_14850_",
  "_14851_",
  "_14852_",
  "_14853_",
  "_14854_",
  "_14856_",
  "_14857_",
  "_14858_",
  "_14859_",
  "_14860_",
  "_14861_",
  "_14862_",
  "_14863_",
  "_14864_",
  "_14865_",
  "_14866_",
  "_14867_",
  "_14868_",
  "_14869_",
  "_14870_",
  "_14871_",
  "_14872_",
  "_14873_",
  "_14874_",
  "_14875_",
  "_14876_",
  "_14877_",
  "_14878_",
  "_14879_",
  "_14880_",
  "_14881_",
  "_14882_",
  "_14883_",
  "_14884_",
  "_14885_",
  "_14886_",
  "_14887_",
  "_14888_",
  "_14889_",
  "_14890_",
  "_14891_",
  "_14892_",
  "_14893_",
  "_14894_",
  "_14895_",
  "_14896_",
  "_14897_",
  "_14898_",
  "_14899_",
  "_14900_",
  "_14901_",
  "_14902_",
  "_14903_",
  "_14904_",
  "_14905_",
  "_14906_",
  "_14907_",
  "_14908_",
  "_14909_",
  "_14910_",
  "_14911_",
  "_14912_",
  "_14913_",
  "_14914_",
  "_14915_",
  "_14916_",
  "_14917_",
  "_14918_",
  "_14919_",
  "_14920_",
  "_14921_",
  "_14922_",
  "_14923_",
  "_14924_",
  "_14925_",
  "_14926_",
  "_14927_",
  "_14928_",
  "_14929_",
  "_14930_",
  "_14931_",
  "_14932_",
  "_14933_",
  "_14934_",
  "_14935_",
  "_14936_",
  "_14937_",
  "_14938_",
  "_14939_",
  "_14940_",
  "_14941_",
  "_14942_",
  "_14943_",
  "_14944_",
  "_14945_",
  "_14946_",
  "_14947_",
  "_14948_",
  "_14949_",
  "_14950_",
  "_14951_",
  "_14952_",
  "_14953_",
  "_14954_",
  "_14955_",
  "_14956_",
  "_14957_",
  "_14958_",
  "_14959_",
  "_14960_",
  "_14961_",
  "_14962_",
  "_14963_",
  "_14964_",
  "_14965_",
  "_14966_",
  "_14967_",
  "_14968_",
  "_14969_",
  "_14970_",
  "_14971_",
  "_14972_",
  "_14973_",
  "_14974_",
  "_14975_",
  "_14976_",
  "_14977_",
  "_14978_",
  "_14979_",
  "_14980_",
  "_14981_",
  "_14982_",
  "_14983_",
  "_14984_",
  "_14985_",
  "_14986_",
  "_14987_",
  "_14988_",
  "_14989_",
  "_14990_",
  "_14991_",
  "_14992_",
  "_14993_",
  "_14994_",
  "_14995_",
  "_14996_",
  "_14997_",
  "_14998_",
  "_14999_",
  "_15000_",
  "_15001_",
  "_15002_",
  "_15003_",
  "_15004_",
  "_15005_",
  "_15006_",
  "_15007_",
  "_15008_",
  "_15009_",
  "_15010_",
  "_15011_",
  "_15012_",
  "_15013_",
  "_15014_",
  "_15015_",
  "_15016_",
  "_15017_",
  "_15018_",
  "_15019_",
  "_15020_",
  "_15021_",
  "_15022_",
  "_15023_",
  "_15024_",
  "_15025_",
  "_15026_",
  "_15027_",
  "_15028_",
  "_15029_",
  "_15030_",
  "_15031_",
  "_15032_",
  "_15033_",
  "_15034_",
  "_15035_",
  "_15036_",
  "_15037_",
  "_15038_",
  "_15039_",
  "_15040_",
  "_15041_",
  "_15042_",
  "_15043_",
  "_15044_",
  "_15045_",
  "_15046_",
  "_15047_",
  "_15048_",
  "_15049_",
  "_15050_",
  "_15051_",
  "_15052_",
  "_15053_",
  "_15054_",
  "_15055_",
  "_15059_",
  "_15060_",
  "_15061_",
  "_15062_",
  "_15063_",
  "_15064_",
  "_15065_",
  "_15066_",
  "_15067_",
  "_15068_",
  "_15069_",
  "_15070_",
  "_15071_",
  "_15072_",
  "_15073_",
  "_15074_",
  "_15075_",
  "_15076_",
  "_15077_",
  "_15078_",
  "_15079_",
  "_15080_",
  "_15081_",
  "_15082_",
  "_15083_",
  "_15084_",
  "_15085_",
  "_15086_",
  "_15087_",
  "_15088_",
  "_15089_",
  "_15090_",
  "_15091_",
  "_15092_",
  "_15093_",
  "_15094_",
  "_15095_",
  "_15096_",
  "_15097_",
  "_15098_",
  "_15099_",
  "_15100_",
  "_15101_",
  "_15102_",
  "_15103_",
  "_15104_",
  "_15105_",
  "_15106_",
  "_15107_",
  "_15108_",
  "_15109_",
  "_15110_",
  "_15111_",
  "_15112_",
  "_15113_",
  "_15114_",
  "_15115_",
  "_15116_",
  "_15117_",
  "_15118_",
  "_15119_",
  "_15122_",
  "_15123_",
  "_15124_",
  "_15125_",
  "_15126_",
  "_15127_",
  "_15128_",
  "_15129_",
  "_15130_",
  "_15131_",
  "_15132_",
  "_15133_",
  "_15134_",
  "_15135_",
  "_15136_",
  "_15137_",
  "_15138_",
  "_15139_",
  "_15140_",
  "_15141_",
  "_15142_",
  "_15143_",
  "_15144_",
  "_15145_",
  "_15146_",
  "_15147_",
  "_15148_",
  "_15149_",
  "_15150_",
  "_15151_",
  "_15152_",
  "_15153_",
  "_15154_",
  "_15155_",
  "_15156_",
  "_15157_",
  "_15158_",
  "_15159_",
  "_15160_",
  "_15161_",
  "_15162_",
  "_15163_",
  "_15164_",
  "_15165_",
  "_15166_",
  "_15167_",
  "_15168_",
  "_15169_",
  "_15170_",
  "_15171_",
  "_15172_",
  "_15173_",
  "_15174_",
  "_15175_",
  "_15176_",
  "_15177_",
  "_15178_",
  "_15179_",
  "_15180_",
  "_15181_",
  "_15182_",
  "_15183_",
  "_15184_",
  "_15185_",
  "_15186_",
  "_15187_",
  "_15188_",
  "_15189_",
  "_15190_",
  "_15191_",
  "_15192_",
  "_15193_",
  "_15194_",
  "_15195_",
  "_15196_",
  "_15197_",
  "_15198_",
  "_15199_",
  "_15200_",
  "_15201_",
  "_15202_",
  "_15203_",
  "_15204_",
  "_15205_",
  "_15206_",
  "_15207_",
  "_15208_",
  "_15209_",
  "_15210_",
  "_15211_",
  "_15212_",
  "_15213_",
  "_15214_",
  "_15215_",
  "_15216_",
  "_15217_",
  "_15218_",
  "_15219_",
  "_15220_",
  "_15221_",
  "_15222_",
  "_15223_",
  "_15224_",
  "_15225_",
  "_15226_",
  "_15227_",
  "_15228_",
  "_15229_",
  "_15230_",
  "_15231_",
  "_15232_",
  "_15233_",
  "_15234_",
  "_15235_",
  "_15236_",
  "_15237_",
  "_15238_",
  "_15239_",
  "_15240_",
  "_15241_",
  "_15242_",
  "_15243_",
  "_15244_",
  "_15245_",
  "_15246_",
  "_15247_",
  "_15248_",
  "_15249_",
  "_15250_",
  "_15251_",
  "_15252_",
  "_15253_",
  "_15254_",
  "_15255_",
  "_15284_",
  "_17092_",
  "_17093_",
  "_17094_",
  "_17095_",
  "_17096_",
  "_17097_",
  "_17098_",
  "_17099_",
  "_17100_",
  "_17101_",
  "_17102_",
  "_17103_",
  "_17104_",
  "_17105_",
  "_17106_",
  "_17107_",
  "_17108_",
  "_17109_",
  "_17110_",
  "_17111_",
  "_17112_",
  "_17114_",
  "_17115_",
  "_17117_",
  "_17118_",
  "_17119_",
  "_17120_",
  "_17121_",
  "_17122_",
  "_17123_",
  "_17124_",
  "_17125_",
  "_17126_",
  "_17127_",
  "_17129_",
  "_17130_",
  "_17131_",
  "_17132_",
  "antbuf14896",
  "load_slew9802",
  "load_slew9803",
  "load_slew9823",
  "load_slew9824",
  "load_slew9890",
  "load_slew9928",
  "rebuffer10575",
  "rebuffer10576",
  "rebuffer11132",
  "rebuffer11133",
  "rebuffer11163",
  "rebuffer11164",
  "rebuffer11193",
  "rebuffer11259",
  "rebuffer11260",
  "rebuffer11261",
  "rebuffer11358",
  "rebuffer11422",
  "rebuffer11423",
  "rebuffer11436",
  "rebuffer11437",
  "rebuffer11438",
  "rebuffer3057",
  "rebuffer3068",
  "rebuffer3069",
  "rebuffer3376",
  "rebuffer3377",
  "rebuffer3378",
  "rebuffer3380",
  "rebuffer3381",
  "rebuffer3382",
  "rebuffer3383",
  "rebuffer3384",
  "rebuffer3469",
  "rebuffer3511",
  "rebuffer3512",
  "rebuffer3518",
  "rebuffer3519",
  "rebuffer3521",
  "rebuffer3522",
  "rebuffer3526",
  "rebuffer4248",
  "rebuffer4249",
  "rebuffer4250",
  "rebuffer4663",
  "rebuffer4666",
  "rebuffer4667",
  "rebuffer5598",
  "rebuffer5766",
  "rebuffer5767",
  "rebuffer5768",
  "rebuffer5769",
  "rebuffer6086",
  "rebuffer7188",
  "rebuffer7189",
  "rebuffer7190",
  "rebuffer7191",
  "rebuffer7192",
  "rebuffer7193",
  "rebuffer7194",
  "rebuffer7195",
  "rebuffer7196",
  "rebuffer7197",
  "rebuffer7198",
  "rebuffer7199",
  "rebuffer7200",
  "rebuffer7201",
  "rebuffer7649",
  "rebuffer7677",
  "rebuffer7679",
  "rebuffer7759",
  "rebuffer7764",
  "rebuffer7765",
  "rebuffer7770",
  "rebuffer7819",
  "rebuffer7820",
  "rebuffer8050",
  "rebuffer8205",
  "rebuffer8238",
  "rebuffer895",
  "rebuffer896",
  "rebuffer905",
  "rebuffer906",
  "rebuffer912",
  "rebuffer913",
  "rebuffer921",
  "rebuffer922",
  "rebuffer927",
  "rebuffer928",
  "rebuffer931",
  "rebuffer932",
  "rebuffer934",
  "rebuffer935",
  "remap10458",
  "remap10459",
  # new flops on the clock tree (35)
  "u_csr.conflicts[0]$_DFFE_PP0P_",
  "u_csr.conflicts[10]$_DFFE_PP0P_",
  "u_csr.conflicts[11]$_DFFE_PP0P_",
  "u_csr.conflicts[12]$_DFFE_PP0P_",
  "u_csr.conflicts[13]$_DFFE_PP0P_",
  "u_csr.conflicts[14]$_DFFE_PP0P_",
  "u_csr.conflicts[15]$_DFFE_PP0P_",
  "u_csr.conflicts[16]$_DFFE_PP0P_",
  "u_csr.conflicts[17]$_DFFE_PP0P_",
  "u_csr.conflicts[18]$_DFFE_PP0P_",
  "u_csr.conflicts[19]$_DFFE_PP0P_",
  "u_csr.conflicts[1]$_DFFE_PP0P_",
  "u_csr.conflicts[20]$_DFFE_PP0P_",
  "u_csr.conflicts[21]$_DFFE_PP0P_",
  "u_csr.conflicts[22]$_DFFE_PP0P_",
  "u_csr.conflicts[23]$_DFFE_PP0P_",
  "u_csr.conflicts[24]$_DFFE_PP0P_",
  "u_csr.conflicts[25]$_DFFE_PP0P_",
  "u_csr.conflicts[26]$_DFFE_PP0P_",
  "u_csr.conflicts[27]$_DFFE_PP0P_",
  "u_csr.conflicts[28]$_DFFE_PP0P_",
  "u_csr.conflicts[29]$_DFFE_PP0P_",
  "u_csr.conflicts[2]$_DFFE_PP0P_",
  "u_csr.conflicts[30]$_DFFE_PP0P_",
  "u_csr.conflicts[31]$_DFFE_PP0P_",
  "u_csr.conflicts[3]$_DFFE_PP0P_",
  "u_csr.conflicts[4]$_DFFE_PP0P_",
  "u_csr.conflicts[5]$_DFFE_PP0P_",
  "u_csr.conflicts[6]$_DFFE_PP0P_",
  "u_csr.conflicts[7]$_DFFE_PP0P_",
  "u_csr.conflicts[8]$_DFFE_PP0P_",
  "u_csr.conflicts[9]$_DFFE_PP0P_",
  "u_csr.conflicts_low_full$_DFFE_PP0P_",
  "u_csr.req_index[3]$_DFFE_PP_",
  "u_issue.stat_conflict$_DFF_PP0_",
  # copies of leaf clock buffers that drive the new flops (8)
  "eco11_branch_0",
  "eco11_branch_11",
  "eco11_branch_12",
  "eco11_branch_13",
  "eco11_branch_4",
  "eco11_branch_5",
  "eco11_branch_6",
  "eco11_branch_8",
]
