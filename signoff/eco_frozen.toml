# -----------------------------------------------------------------------------
# eco_frozen.toml    Frozen layout of release 1.2 against release 1.1
# -----------------------------------------------------------------------------
# Written by scripts/eco_frozen.py from the ECO patch report, and compared
# with each new patch by make check-frozen-table.

[frozen]
start  = "build/base/build/flow/results/asap7/dpin/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "Release 1.2 is the routed release 1.1 layout with revision 2 patched in. The fan-in cones of the changed registers are copied from the resynthesised RTL, and the gates that they replace, which drive nothing once the registers are rewired, are swept; those gates are the only start cells that the table excepts. The spare flops are excepted too, since the clock tree item counts every added flop as a new sink; their clock pins are tied low on their cluster's tie cell, on no tree. Ports, pins, pin order, outline, clock trees and the place of every other start cell are kept."
except = [
    "_075110_",
    "_075111_",
    "_075113_",
    "_075114_",
    "_075115_",
    "_075116_",
    "_075117_",
    "_075118_",
    "_075119_",
    "_075120_",
    "_075121_",
    "_075122_",
    "_075123_",
    "_075124_",
    "_075125_",
    "_075126_",
    "_075127_",
    "_075128_",
    "_075129_",
    "_075130_",
    "_075131_",
    "_075132_",
    "_081157_",
    "_081158_",
    "_081159_",
    "_081160_",
    "_081161_",
    "_081162_",
    "_081163_",
    "_081164_",
    "_081165_",
    "_081166_",
    "_081167_",
    "_081168_",
    "_081169_",
    "_081170_",
    "_081171_",
    "_081172_",
    "_081173_",
    "_081174_",
    "_081175_",
    "_081176_",
    "_081177_",
    "_081178_",
    "_081179_",
    "_081180_",
    "_081181_",
    "_081182_",
    "_081183_",
    "_081184_",
    "_081185_",
    "_081186_",
    "_081187_",
    "_081188_",
    "_081189_",
    "_081190_",
    "_081191_",
    "_081192_",
    "_081193_",
    "_081194_",
    "_081195_",
    "_081196_",
    "_081197_",
    "_081198_",
    "_081199_",
    "_081200_",
    "_081201_",
    "_081202_",
    "_081203_",
    "_081204_",
    "_081206_",
    "_081207_",
    "_081208_",
    "_081209_",
    "_081210_",
    "_081211_",
    "_081212_",
    "_081213_",
    "_081214_",
    "_081215_",
    "_081216_",
    "_081217_",
    "_081218_",
    "_081219_",
    "_081220_",
    "_081221_",
    "_081222_",
    "_081223_",
    "_081224_",
    "_081225_",
    "_081226_",
    "_081227_",
    "_081229_",
    "_081230_",
    "_081231_",
    "_081232_",
    "_081233_",
    "_081234_",
    "_081235_",
    "_081236_",
    "_081237_",
    "_081238_",
    "_081239_",
    "_081240_",
    "_081241_",
    "_081242_",
    "_081243_",
    "_081244_",
    "_081245_",
    "_081246_",
    "_081247_",
    "_081248_",
    "_081249_",
    "_081250_",
    "_081251_",
    "_081252_",
    "_081253_",
    "_081254_",
    "_081255_",
    "_081256_",
    "_081257_",
    "_081258_",
    "_081259_",
    "_081260_",
    "_081261_",
    "_081262_",
    "_081263_",
    "_081264_",
    "_081265_",
    "_081266_",
    "_081267_",
    "_081268_",
    "_081269_",
    "_081270_",
    "_081271_",
    "_081272_",
    "_081273_",
    "_081274_",
    "_081275_",
    "_081276_",
    "_081277_",
    "_081278_",
    "_081279_",
    "_081280_",
    "_081281_",
    "_081282_",
    "_081283_",
    "_081284_",
    "_081285_",
    "_085867_",
    "_085868_",
    "_085872_",
    "_085873_",
    "_085874_",
    "_085875_",
    "_085876_",
    "_085877_",
    "_085878_",
    "_085879_",
    "_085880_",
    "_085881_",
    "_085882_",
    "_085883_",
    "_085884_",
    "_085885_",
    "_085886_",
    "_085887_",
    "_085888_",
    "_085889_",
    "_085890_",
    "_085891_",
    "_085892_",
    "_085893_",
    "_085894_",
    "_085895_",
    "_085896_",
    "_085897_",
    "_085899_",
    "_085900_",
    "_085901_",
    "_085902_",
    "_085903_",
    "_085904_",
    "_085905_",
    "_085906_",
    "_085907_",
    "_085908_",
    "_085909_",
    "_085910_",
    "_085911_",
    "_085912_",
    "_085913_",
    "_085914_",
    "_085915_",
    "_085916_",
    "_085917_",
    "_085918_",
    "_085919_",
    "_085920_",
    "_085921_",
    "_085922_",
    "_085923_",
    "_085924_",
    "_085925_",
    "_085926_",
    "_085927_",
    "_085928_",
    "_085929_",
    "_085930_",
    "_085931_",
    "_085932_",
    "_085933_",
    "_085934_",
    "_085935_",
    "_085936_",
    "_085937_",
    "_085938_",
    "_085939_",
    "_085940_",
    "_085941_",
    "_085942_",
    "_085943_",
    "_085944_",
    "_085945_",
    "_085946_",
    "_085947_",
    "_085948_",
    "_085949_",
    "_085950_",
    "_085951_",
    "_085952_",
    "_085953_",
    "_085954_",
    "_085955_",
    "_085956_",
    "_085957_",
    "_085958_",
    "_085959_",
    "_085960_",
    "_085961_",
    "_085962_",
    "_085963_",
    "_085964_",
    "_085965_",
    "_085966_",
    "_085967_",
    "_085968_",
    "_085969_",
    "_085970_",
    "_085971_",
    "_085972_",
    "_085973_",
    "_085974_",
    "_085975_",
    "_085976_",
    "_085977_",
    "_085978_",
    "_085979_",
    "_085980_",
    "_085981_",
    "_085982_",
    "_085983_",
    "_085984_",
    "_085985_",
    "_085986_",
    "_085987_",
    "_085988_",
    "_085989_",
    "_085990_",
    "_085991_",
    "_085993_",
    "_085994_",
    "_085995_",
    "_085996_",
    "_085997_",
    "_085998_",
    "_085999_",
    "_086000_",
    "_086001_",
    "_086002_",
    "_086003_",
    "_086004_",
    "_086005_",
    "_086006_",
    "_090098_",
    "_090099_",
    "_090100_",
    "_090101_",
    "_090102_",
    "_090103_",
    "_090104_",
    "_090105_",
    "_090106_",
    "_090107_",
    "_090108_",
    "_090109_",
    "_090110_",
    "_090111_",
    "_090112_",
    "_090113_",
    "_090114_",
    "_090115_",
    "_090116_",
    "_090118_",
    "_090119_",
    "_090121_",
    "_090122_",
    "_090123_",
    "_090125_",
    "_090126_",
    "_090127_",
    "_090128_",
    "_090129_",
    "_090130_",
    "_090131_",
    "_090132_",
    "_090134_",
    "_090135_",
    "_090136_",
    "_090138_",
    "_090139_",
    "_090140_",
    "_090141_",
    "_090142_",
    "_090143_",
    "_090144_",
    "_090146_",
    "_090147_",
    "_090148_",
    "_090150_",
    "_090152_",
    "_090154_",
    "_090156_",
    "_090158_",
    "_090159_",
    "_090160_",
    "_090161_",
    "_090162_",
    "_090163_",
    "_090164_",
    "_090165_",
    "_090166_",
    "_090167_",
    "_090168_",
    "_090169_",
    "_090170_",
    "_090171_",
    "_090172_",
    "_090173_",
    "_090174_",
    "_090175_",
    "_090176_",
    "_090177_",
    "_090178_",
    "_090179_",
    "_090180_",
    "_090181_",
    "_090182_",
    "_090183_",
    "_090184_",
    "_090185_",
    "_090186_",
    "_090187_",
    "_090188_",
    "_090189_",
    "_090190_",
    "_090191_",
    "_090192_",
    "_090193_",
    "_090194_",
    "_090195_",
    "_090196_",
    "_090197_",
    "_090198_",
    "_090199_",
    "_090200_",
    "_090201_",
    "_090202_",
    "_090203_",
    "_090204_",
    "_090205_",
    "_090206_",
    "_090207_",
    "_090208_",
    "_090209_",
    "_090210_",
    "_090211_",
    "_091134_",
    "_091135_",
    "_091136_",
    "_091137_",
    "_091138_",
    "_091139_",
    "_091140_",
    "_091141_",
    "_091142_",
    "_091143_",
    "_091144_",
    "_091145_",
    "_091146_",
    "_091147_",
    "_091148_",
    "_091149_",
    "_091150_",
    "_091151_",
    "_091152_",
    "_091153_",
    "_091154_",
    "_091155_",
    "_091159_",
    "_091160_",
    "_091161_",
    "_091162_",
    "_091163_",
    "_091164_",
    "_091165_",
    "_091166_",
    "_091167_",
    "_091168_",
    "_091169_",
    "_091170_",
    "_091171_",
    "_091172_",
    "_091173_",
    "_091174_",
    "_091175_",
    "_091177_",
    "_091178_",
    "_091179_",
    "_091180_",
    "_091181_",
    "_091182_",
    "_091183_",
    "_091184_",
    "_091185_",
    "_091186_",
    "_091187_",
    "_091188_",
    "_091189_",
    "_091190_",
    "_091191_",
    "_091192_",
    "_091193_",
    "_091194_",
    "_091195_",
    "_091196_",
    "_091197_",
    "_091198_",
    "_091199_",
    "_091200_",
    "_091201_",
    "_091202_",
    "_091203_",
    "_091204_",
    "_091205_",
    "_091206_",
    "_091207_",
    "_091208_",
    "_091209_",
    "_091210_",
    "_091211_",
    "_091212_",
    "_091213_",
    "_091214_",
    "_091215_",
    "_091216_",
    "_091217_",
    "_091218_",
    "_091219_",
    "_091220_",
    "_091221_",
    "_091222_",
    "_091223_",
    "_091224_",
    "_091225_",
    "_091226_",
    "_091227_",
    "_091228_",
    "_091229_",
    "_091230_",
    "_091231_",
    "_091232_",
    "_091233_",
    "_091234_",
    "_091235_",
    "_091236_",
    "_091237_",
    "_091238_",
    "_091239_",
    "_091240_",
    "_091241_",
    "_091242_",
    "_091243_",
    "_091244_",
    "_091245_",
    "_091246_",
    "_091247_",
    "_091248_",
    "_091249_",
    "_091250_",
    "_091251_",
    "_091252_",
    "_091253_",
    "_091254_",
    "_091255_",
    "_091256_",
    "_091257_",
    "_091258_",
    "_091259_",
    "_091260_",
    "_091261_",
    "_091262_",
    "_091263_",
    "_091264_",
    "_091265_",
    "_091266_",
    "_091267_",
    "_091268_",
    "_096387_",
    "_097546_",
    "_097897_",
    "_097898_",
    "_098209_",
    "spare_c*_flop*",
]
