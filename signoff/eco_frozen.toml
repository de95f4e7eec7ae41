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
    "_081278_",
    "_081279_",
    "_081280_",
    "_081281_",
    "_085984_",
    "_085985_",
    "_085986_",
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
    "_091216_",
    "_091217_",
    "_091218_",
    "_091219_",
    "_091220_",
    "_091221_",
    "_091226_",
    "_091227_",
    "_091228_",
    "_091229_",
    "_091230_",
    "_091237_",
    "_091238_",
    "_091239_",
    "_091240_",
    "_091241_",
    "_091246_",
    "_091247_",
    "_091248_",
    "_091249_",
    "_091250_",
    "_091251_",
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
    "_097897_",
    "_097898_",
    "spare_c*_flop*",
]
