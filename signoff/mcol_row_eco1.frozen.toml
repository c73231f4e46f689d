# written by scripts/eco_frozen.py from the ECO stage's lists of swept cells and new flops
[frozen]
except = [
  # the 6 new flops, which join the clock tree on their twins' leaf nets
  "u_axi.write_select[5]$_SDFFE_PP0P_",
  "u_axi.write_select[6]$_SDFFE_PP0P_",
  "u_axi.write_select[7]$_SDFFE_PP0P_",
  "u_status.status[5]$_SDFF_PP0_",
  "u_status.status[6]$_SDFF_PP0_",
  "u_status.status[7]$_SDFF_PP0_",
  # the 352 start cells of the changed registers' old cones, which the ECO sweeps
  "_25344_",
  "_25345_",
  "_25347_",
  "_25349_",
  "_25350_",
  "_25351_",
  "_25352_",
  "_25355_",
  "_25356_",
  "_25357_",
  "_25358_",
  "_25359_",
  "_25361_",
  "_25362_",
  "_25363_",
  "_25364_",
  "_25365_",
  "_25366_",
  "_25367_",
  "_25368_",
  "_25369_",
  "_25370_",
  "_25371_",
  "_25374_",
  "_25375_",
  "_25376_",
  "_25377_",
  "_25378_",
  "_25379_",
  "_25381_",
  "_25382_",
  "_25383_",
  "_25384_",
  "_25385_",
  "_25387_",
  "_25388_",
  "_25389_",
  "_25390_",
  "_25392_",
  "_25394_",
  "_25395_",
  "_25397_",
  "_25645_",
  "_25885_",
  "_25886_",
  "_25889_",
  "_25890_",
  "_25891_",
  "_25892_",
  "_25893_",
  "_25894_",
  "_25895_",
  "_25896_",
  "_25897_",
  "_25898_",
  "_25899_",
  "_25900_",
  "_25901_",
  "_25902_",
  "_25903_",
  "_25904_",
  "_25905_",
  "_25906_",
  "_25907_",
  "_25908_",
  "_25909_",
  "_25910_",
  "_25911_",
  "_25912_",
  "_25913_",
  "_25914_",
  "_25915_",
  "_25916_",
  "_25917_",
  "_25918_",
  "_25919_",
  "_25920_",
  "_25921_",
  "_25922_",
  "_25923_",
  "_25924_",
  "_25925_",
  "_25926_",
  "_25927_",
  "_25928_",
  "_25929_",
  "_25930_",
  "_25931_",
  "_25932_",
  "_25933_",
  "_25934_",
  "_25935_",
  "_25936_",
  "_25937_",
  "_25938_",
  "_25939_",
  "_25940_",
  "_25941_",
  "_25942_",
  "_25943_",
  "_25944_",
  "_25945_",
  "_25946_",
  "_25947_",
  "_25948_",
  "_25949_",
  "_25950_",
  "_25951_",
  "_25952_",
  "_25953_",
  "_25954_",
  "_25955_",
  "_25956_",
  "_25957_",
  "_25958_",
  "_25959_",
  "_25960_",
  "_25961_",
  "_25962_",
  "_25963_",
  "_25964_",
  "_25965_",
  "_25966_",
  "_25967_",
  "_25968_",
  "_25969_",
  "_25970_",
  "_25971_",
  "_25972_",
  "_25973_",
  "_25974_",
  "_25975_",
  "_25976_",
  "_25977_",
  "_25978_",
  "_25979_",
  "_25980_",
  "_25981_",
  "_25982_",
  "_25983_",
  "_25984_",
  "_25985_",
  "_25986_",
  "_25987_",
  "_25988_",
  "_25989_",
  "_25990_",
  "_25991_",
  "_25992_",
  "_25993_",
  "_25995_",
  "_25996_",
  "_25997_",
  "_25998_",
  "_25999_",
  "_26000_",
  "_26001_",
  "_26002_",
  "_26003_",
  "_26004_",
  "_26005_",
  "_26006_",
  "_26007_",
  "_26008_",
  "_26009_",
  "_26010_",
  "_26011_",
  "_26012_",
  "_26013_",
  "_26017_",
  "_26019_",
  "_26020_",
  "_26021_",
  "_26022_",
  "_26023_",
  "_26025_",
  "_26026_",
  "_26027_",
  "_26028_",
  "_26029_",
  "_26030_",
  "_26031_",
  "_26032_",
  "_26033_",
  "_26035_",
  "_26039_",
  "_26042_",
  "_26046_",
  "_26049_",
  "_26050_",
  "_26051_",
  "_26052_",
  "_26055_",
  "_26056_",
  "_26060_",
  "_26061_",
  "_26063_",
  "_26064_",
  "_26065_",
  "_26066_",
  "_26067_",
  "_26068_",
  "_26069_",
  "_26070_",
  "_26071_",
  "_26072_",
  "_26073_",
  "_26074_",
  "_26075_",
  "_26076_",
  "_26077_",
  "_26078_",
  "_26079_",
  "_26080_",
  "_26081_",
  "_26082_",
  "_26083_",
  "_26084_",
  "_26085_",
  "_26086_",
  "_26087_",
  "_26088_",
  "_26089_",
  "_26090_",
  "_26091_",
  "_26092_",
  "_26093_",
  "_26094_",
  "_26095_",
  "_26096_",
  "_26097_",
  "_26098_",
  "_26099_",
  "_26100_",
  "_26101_",
  "_26102_",
  "_26103_",
  "_26104_",
  "_26105_",
  "_26106_",
  "_26107_",
  "_26108_",
  "_26109_",
  "_26110_",
  "_26111_",
  "_26112_",
  "_26113_",
  "_26114_",
  "_26115_",
  "_26116_",
  "_26117_",
  "_26118_",
  "_26119_",
  "_26120_",
  "_26121_",
  "_26122_",
  "_26123_",
  "_26124_",
  "_26125_",
  "_26126_",
  "_26127_",
  "_26128_",
  "_26129_",
  "_26130_",
  "_26131_",
  "_26132_",
  "_26133_",
  "_26134_",
  "_26135_",
  "_26136_",
  "_26137_",
  "_26138_",
  "_26139_",
  "_26140_",
  "_26141_",
  "_26142_",
  "_26143_",
  "_26144_",
  "_26145_",
  "_26146_",
  "_26147_",
  "hold15307",
  "hold15308",
  "hold15371",
  "hold15388",
  "hold15414",
  "hold15427",
  "hold15449",
  "hold15488",
  "hold15501",
  "hold15505",
  "hold15513",
  "hold15515",
  "hold16792",
  "hold16793",
  "hold16842",
  "hold16843",
  "hold16859",
  "hold16860",
  "hold16914",
  "hold16915",
  "hold16940",
  "hold16941",
  "hold16959",
  "hold16960",
  "hold17317",
  "hold17318",
  "hold17862",
  "load_slew10497",
  "load_slew10552",
  "load_slew10553",
  "load_slew4793",
  "load_slew8209",
  "load_slew9079",
  "load_slew9080",
  "load_slew9090",
  "rebuffer17551",
  "rebuffer1827",
  "rebuffer1856",
  "rebuffer1857",
  "remap5078",
  "remap5080",
  "remap5081",
  "remap5082",
  "remap5083",
  "remap5084",
  "remap5085",
  "remap5086",
  "remap5087",
  "remap5088",
  "remap5089",
  "remap5090",
  "remap5091",
  "remap5092",
  "remap5093",
  "remap5094",
  "remap5095",
  "remap5096",
  "remap5097",
  "remap5098",
  "remap5099",
  "remap5100",
  "remap5101",
  "remap5102",
  "remap5103",
  "remap5104",
  "remap5105",
  "remap5106",
  "remap5107",
  "remap5108",
  "remap5109",
  "remap5110",
]
