# ===========================================================================
# copperhead_sch_eco1.toml: sign-off of release 1.1, the functional ECO
# ===========================================================================

include = ["signoff/copperhead_sch.limits.toml", "signoff/copperhead_sch_block.toml"]
name = "copperhead_sch-eco1"

# The patched copy of the RTL and bench, which make eco1-src writes
design = "build/eco1/design.json"
patience = 5

# The patched RTL synthesized with 1.0's script is the equivalence
# reference. The layout is 1.0's final database after the ECO script and
# its repair.
[files]
synth = "build/eco1/synth/synth.v"
def = "build/eco1/layout/final.def"
gds = "build/eco1/layout/final.gds"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------

# The start is 1.0's final DEF as make builds it from the unchanged sources.
# The except list holds exactly the cells that the netlist change removes
# (written by eco/frozen_except.py from the change list, and checked
# against it by make eco1-change).
[frozen]
start = "build/flow/layout/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the netlist change removes these cells, whose loads all moved to the new logic of release 1.1"
except = [
    "_141975_", "_142005_", "_142394_", "_143457_", "_165828_", "_180761_",
    "_180777_", "_184140_", "_184141_", "_184142_", "_184143_", "_184144_",
    "_203880_", "_212143_", "_212147_", "_212150_", "_212168_", "_212589_",
    "_212590_", "_225439_", "_228498_", "_228499_", "_228500_", "_228501_",
    "_228502_", "_231030_", "_231031_", "_231032_", "_231033_", "_231034_",
    "_231036_", "_231039_", "_231041_", "_231043_", "_231044_", "_231045_",
    "_231046_", "_231047_", "_231048_", "_231049_", "_231050_", "_231051_",
    "_231052_", "_231053_", "_231054_", "_231055_", "_231056_", "_231057_",
    "_231058_", "_231059_", "_237773_", "_237774_", "_237775_", "_237776_",
    "_237777_", "_237778_", "_237779_", "_237780_", "_237781_", "_237782_",
    "_237783_", "_237784_", "_237785_", "_237786_", "_237787_", "_237788_",
    "_237789_", "_237790_", "_237899_", "_237900_", "_237901_", "_237902_",
    "_237903_", "_237904_", "_237905_", "_237906_", "_237907_", "_237908_",
    "_237909_", "_237910_", "_237912_", "_237913_", "_237914_", "_237915_",
    "_237916_", "_237917_", "_237918_", "_237927_", "_237928_", "_237930_",
    "_237931_", "_237932_", "_237933_", "_237934_", "_237935_", "_237936_",
    "_237937_", "_237938_", "_237939_", "_237940_", "_237941_", "_237942_",
    "_237943_", "_237944_", "_237945_", "_237946_", "_237947_", "_237950_",
    "_237951_", "_237952_", "_237953_", "_237954_", "_237955_", "_237956_",
    "_237957_", "_237958_", "_237959_", "_237960_", "_237961_", "_237962_",
    "_237963_", "_237964_", "_237965_", "_237966_", "_237967_", "_237968_",
    "_237969_", "_237970_", "_237971_", "_237972_", "_237973_", "_237974_",
    "_237975_", "_237976_", "_237977_", "_237981_", "_237982_", "_237983_",
    "_237984_", "_237987_", "_237988_", "_237989_", "_237990_", "_237991_",
    "_237992_", "_237993_", "_237994_", "_237995_", "_237996_", "_237997_",
    "_237998_", "_237999_", "_238000_", "_238001_", "_238002_", "_238003_",
    "_238004_", "_238005_", "_238006_", "_238007_", "_238008_", "_238009_",
    "_238010_", "_238011_", "_238012_", "_238013_", "_238014_", "_238015_",
    "_238016_", "_238017_", "_238018_", "_238040_", "_238041_", "_238042_",
    "_238043_", "_238044_", "_238045_", "_238046_", "_238047_", "_238048_",
    "_238049_", "_238050_", "_238051_", "_238052_", "_238053_", "_238054_",
    "_238055_", "_238056_", "_238057_", "_238059_", "_238060_", "_238061_",
    "_238062_", "_238064_", "_238065_", "_238066_", "_238067_", "_238069_",
    "_238070_", "_238071_", "_238072_", "_238074_", "_238075_", "_238076_",
    "_238077_", "_238078_", "_238079_", "_238080_", "_238081_", "_238083_",
    "_238084_", "_238085_", "_238086_", "_238087_", "_238088_", "_238089_",
    "_238090_", "_238092_", "_238093_", "_238094_", "_238095_", "_238096_",
    "_238097_", "_238098_", "_238099_", "_238100_", "_238101_", "_238102_",
    "_238103_", "_238105_", "_238106_", "_238107_", "_238108_", "_238110_",
    "_238111_", "_238112_", "_238113_", "_238115_", "_238116_", "_238117_",
    "_238118_", "_238119_", "_238120_", "_238121_", "_238122_", "_238124_",
    "_238125_", "_238126_", "_238127_", "_238129_", "_238130_", "_238131_",
    "_238132_", "_238134_", "_238135_", "_238136_", "_238137_", "_238138_",
    "_238170_", "_238171_", "_238172_", "_238173_", "_238174_", "_238175_",
    "_238176_", "_238177_", "_238178_", "_238180_", "_238181_", "_238182_",
    "_238183_", "_238184_", "_238185_", "_238187_", "_238188_", "_238189_",
    "_238190_", "_238191_", "_238192_", "_238193_", "_238194_", "_238195_",
    "_238196_", "_238197_", "_238198_", "_238199_", "_238200_", "_238201_",
    "_238202_", "_238203_", "_238204_", "_238205_", "_238206_", "_238207_",
    "_238208_", "_238209_", "_238210_", "_238211_", "_238212_", "_238214_",
    "_238215_", "_238216_", "_238217_", "_238218_", "_238219_", "_238220_",
    "_238221_", "_238223_", "_238224_", "_238225_", "_238226_", "_238228_",
    "_238229_", "_238230_", "_238231_", "_238233_", "_238234_", "_238235_",
    "_238236_", "_238238_", "_238239_", "_238240_", "_238241_", "_238243_",
    "_238244_", "_238245_", "_238246_", "_238247_", "_238248_", "_238249_",
    "_238250_", "_238252_", "_238253_", "_238254_", "_238256_", "_238257_",
    "_238259_", "_238260_", "_238261_", "_238262_", "_238264_", "_238265_",
    "_238266_", "_238267_", "_238269_", "_238270_", "_238271_", "_238273_",
    "_238274_", "_238275_", "_238276_", "_238278_", "_238279_", "_238280_",
    "_238282_", "_238283_", "_238284_", "_238285_", "_238286_", "_238287_",
    "_238288_", "_238289_", "_238290_", "_238291_", "_238292_", "_238293_",
    "_238295_", "_238296_", "_238297_", "_238298_", "_238300_", "_238301_",
    "_238302_", "_238303_", "_238304_", "_238306_", "_238307_", "_238308_",
    "_238309_", "_238311_", "_238312_", "_238313_", "_238314_", "_238315_",
    "_238316_", "_238317_", "_238318_", "_238319_", "_238320_", "_238321_",
    "_238322_", "_238323_", "_238324_", "_238325_", "_238326_", "_238327_",
    "_238328_", "_238329_", "_238330_", "_238331_", "_238332_", "_238333_",
    "_238334_", "_238335_", "_238336_", "_238337_", "_238338_", "_238339_",
    "_238340_", "_238341_", "_238342_", "_238343_", "_238344_", "_238345_",
    "_238346_", "_238347_", "_240687_", "_242092_", "load_slew23416", "rebuffer10270",
    "rebuffer10273", "rebuffer10279", "rebuffer10296", "rebuffer10297", "rebuffer11193", "rebuffer11194",
    "rebuffer12565", "rebuffer15918", "rebuffer16173", "rebuffer16174", "rebuffer18559", "rebuffer18712",
    "rebuffer18928", "rebuffer18929", "rebuffer19314", "rebuffer19454", "rebuffer19758", "rebuffer19760",
    "rebuffer19876", "rebuffer19877", "rebuffer19878", "rebuffer19882", "rebuffer20556", "rebuffer20728",
    "rebuffer20769", "rebuffer20896", "rebuffer24154", "rebuffer24215", "rebuffer25111", "rebuffer25113",
    "rebuffer25196", "rebuffer25198", "rebuffer25199", "rebuffer26952", "rebuffer3151", "rebuffer31700",
    "rebuffer31708", "rebuffer3180", "rebuffer3231", "rebuffer42314", "rebuffer5424", "rebuffer5425",
    "rebuffer9509", "rebuffer9510", "rebuffer9511", "rebuffer9512", "rebuffer9513", "rebuffer9625",
    "remap25953", "remap25999", "remap26034", "remap26035", "remap26036", "remap26560",
    "remap26561", "remap26587", "remap26588", "remap30260", "remap30263", "remap30537",
    "remap41700", "remap41701", "remap41702", "remap41765", "remap41766", "remap41767",
    "remap41768", "remap42041", "remap42043",
]

# The ECO's own targets on the frozen figures. No start cell may move. The
# change of run 25 removes 489 cells and adds 2,356; the layout script adds
# 87 buffers for new loads on start nets, and repair a few hundred more.
# Frozen measured 3,427 added, 489 removed, none moved or resized and 6,719
# nets routed again on the layout of attempt 16 (run 30). The bounds leave
# about 5% over those figures, and room for 100 cells resized in place, so
# that a larger change is seen. They were 2,750 added and 7,550 nets for
# attempt 13, before the buffers for new loads, and 2,500 and 7,000 for the
# smaller change of run 23.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 500

[[goal]]
figure = "cells_added"
max = 3600

[[goal]]
figure = "cells_resized"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 7050

# ---------------------------------------------------------------------------
# Hand-off views of release 1.1
# ---------------------------------------------------------------------------

[[rebuilt]]
committed = "views/release_1_1/copperhead_sch.lef"
built = "build/eco1/views/copperhead_sch.lef"

[[rebuilt]]
committed = "views/release_1_1/copperhead_sch_*.lib"
built = "build/eco1/views/copperhead_sch_*.lib"

# ---------------------------------------------------------------------------
# Planted faults of the new tests
# ---------------------------------------------------------------------------

# A shaped channel that loses about 2% of its grants must fail the in_flight
# check, which allows 1% between the shaped and unshaped windows.
[[fault]]
patch = "eco/faults/shaped_loss.patch"
fails = "bench"

# An age give-up that no longer yields to an intake give-up discards a line
# without marking its queue, which the drain of give_up_clash must see.
[[fault]]
patch = "eco/faults/give_up_clash.patch"
fails = "bench"
