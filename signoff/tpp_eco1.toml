include = "signoff/tpp_eco1.limits.toml"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/tpp.v"
def = "build/pnr/results/ihp-sg13g2/tpp/eco1/6_final.def"
gds = "build/pnr/results/ihp-sg13g2/tpp/eco1/6_filled.gds"

[frozen]
start = "build/pnr/results/ihp-sg13g2/tpp/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 patches the routed database of release 1.0 and moves none of its cells, pins or clock tree; the exceptions are the cells that it removes and the flops that it adds"
except = [
  # The registers of ECO 1, each on an existing clk_core leaf net
  "u_regs.tower_mask*",
  "u_adder*.mask_select*",
  "u_adder*.event_mask*",
  "u_adder*.tower_masked*",
  # The 1.0 logic that the patched RTL no longer uses, with its repair and hold buffers and diodes
  # removed cells, written by scripts/frozen_except.py from the start and final DEF
  "_15196_",
  "_15197_",
  "_15198_",
  "_15953_",
  "_15960_",
  "_15967_",
  "_15968_",
  "_15969_",
  "_15970_",
  "_15972_",
  "_15973_",
  "_15974_",
  "_15975_",
  "_15976_",
  "_15977_",
  "_15978_",
  "_15979_",
  "_15980_",
  "_15981_",
  "_15982_",
  "_15983_",
  "_15984_",
  "_15985_",
  "_15986_",
  "_15998_",
  "_16001_",
  "_16056_",
  "_16057_",
  "_16058_",
  "_16060_",
  "_16061_",
  "_16062_",
  "_16063_",
  "_16065_",
  "_16066_",
  "_16067_",
  "_16068_",
  "_16069_",
  "_16073_",
  "_16074_",
  "_16078_",
  "_16079_",
  "_16081_",
  "_16083_",
  "_16084_",
  "_16088_",
  "_16089_",
  "_16090_",
  "_16091_",
  "_16096_",
  "_16097_",
  "_16102_",
  "_16107_",
  "_16111_",
  "_16112_",
  "_16116_",
  "_16117_",
  "_16120_",
  "_16121_",
  "_16122_",
  "_16125_",
  "_16126_",
  "_16127_",
  "_16128_",
  "_16129_",
  "_16130_",
  "_16141_",
  "_16142_",
  "_16143_",
  "_16144_",
  "_16154_",
  "_16155_",
  "_16157_",
  "_16158_",
  "_16159_",
  "_16160_",
  "_16161_",
  "_16162_",
  "_16163_",
  "_16164_",
  "_16165_",
  "_16166_",
  "_16167_",
  "_16169_",
  "_16170_",
  "_16171_",
  "_16173_",
  "_16175_",
  "_16178_",
  "_16179_",
  "_16180_",
  "_16181_",
  "_16182_",
  "_16183_",
  "_16184_",
  "_16185_",
  "_16186_",
  "_16187_",
  "_16188_",
  "_16189_",
  "_16190_",
  "_16191_",
  "_16192_",
  "_16193_",
  "_16194_",
  "_16195_",
  "_16196_",
  "_16197_",
  "_16198_",
  "_16199_",
  "_16200_",
  "_16202_",
  "_16203_",
  "_16212_",
  "_16215_",
  "_16218_",
  "_16219_",
  "_16220_",
  "_16221_",
  "_16222_",
  "_16223_",
  "_16224_",
  "_16225_",
  "_16226_",
  "_16227_",
  "_16228_",
  "_16229_",
  "_16230_",
  "_16231_",
  "_16232_",
  "_16233_",
  "_16234_",
  "_16239_",
  "_16240_",
  "_16241_",
  "_16242_",
  "_16243_",
  "_16244_",
  "_16245_",
  "_16246_",
  "_16247_",
  "_16259_",
  "_16260_",
  "_16261_",
  "_16262_",
  "_16264_",
  "_16265_",
  "_16266_",
  "_16271_",
  "_16272_",
  "_16273_",
  "_16274_",
  "_16275_",
  "_16276_",
  "_16277_",
  "_16278_",
  "_16279_",
  "_16280_",
  "_16281_",
  "_16282_",
  "_16283_",
  "_16284_",
  "_16285_",
  "_16286_",
  "_16287_",
  "_16289_",
  "_16290_",
  "_16295_",
  "_16297_",
  "_16298_",
  "_16299_",
  "_16300_",
  "_16301_",
  "_16302_",
  "_16303_",
  "_16304_",
  "_16305_",
  "_16306_",
  "_16307_",
  "_16308_",
  "_16309_",
  "_16310_",
  "_16311_",
  "_16312_",
  "_16313_",
  "_16318_",
  "_16319_",
  "_16320_",
  "_16321_",
  "_16322_",
  "_16323_",
  "_16324_",
  "_16325_",
  "_16326_",
  "_16327_",
  "_16328_",
  "_16329_",
  "_16330_",
  "_16331_",
  "_16332_",
  "_16333_",
  "_16334_",
  "_16335_",
  "_16336_",
  "_16341_",
  "_16342_",
  "_16343_",
  "_16344_",
  "_16345_",
  "_16346_",
  "_16347_",
  "_16348_",
  "_16349_",
  "_16350_",
  "_16351_",
  "_16352_",
  "_16353_",
  "_16354_",
  "_16355_",
  "_16356_",
  "_16357_",
  "_16358_",
  "_16359_",
  "_16360_",
  "_16361_",
  "_16362_",
  "_16363_",
  "_16364_",
  "_16365_",
  "_16366_",
  "_16368_",
  "_16369_",
  "_16371_",
  "_16372_",
  "_16373_",
  "_16374_",
  "_16375_",
  "_16376_",
  "_16377_",
  "_16379_",
  "_16380_",
  "_16381_",
  "_16382_",
  "_16383_",
  "_16384_",
  "_16385_",
  "_16393_",
  "_16394_",
  "_16395_",
  "_16396_",
  "_16397_",
  "_16398_",
  "_16399_",
  "_16400_",
  "_16401_",
  "_16402_",
  "_16403_",
  "_16404_",
  "_16405_",
  "_28621_",
  "fanout17672",
  "fanout18911",
  "hold18472",
  "hold18963",
  "hold18978",
  "hold18980",
  "hold18981",
  "hold18996",
  "hold18998",
  "hold19027",
  "hold19066",
  "hold19069",
  "hold19070",
  "rebuffer10983",
  "rebuffer10984",
  "rebuffer10985",
  "rebuffer10991",
  "rebuffer10992",
  "rebuffer10993",
  "rebuffer11002",
  "rebuffer11004",
  "rebuffer11005",
  "rebuffer11006",
  "rebuffer11007",
  "rebuffer11008",
  "rebuffer11009",
  "rebuffer11010",
  "rebuffer11011",
  "rebuffer11012",
  "rebuffer11020",
  "rebuffer11021",
  "rebuffer11022",
  "rebuffer11023",
  "rebuffer11024",
  "rebuffer11025",
  "rebuffer11026",
  "rebuffer11027",
  "rebuffer11028",
  "rebuffer11048",
  "rebuffer11049",
  "rebuffer11050",
  "rebuffer11051",
  "rebuffer11053",
  "rebuffer11075",
  "rebuffer11076",
  "rebuffer11077",
  "rebuffer11078",
  "rebuffer11079",
  "rebuffer11080",
  "rebuffer11081",
  "rebuffer11082",
  "rebuffer11083",
  "rebuffer11112",
  "rebuffer11113",
  "rebuffer11114",
  "rebuffer11115",
  "rebuffer11116",
  "rebuffer11117",
  "rebuffer11121",
  "rebuffer11122",
  "rebuffer11124",
  "rebuffer11125",
  "rebuffer11126",
  "rebuffer11127",
  "rebuffer11135",
  "rebuffer11136",
  "rebuffer11137",
  "rebuffer11138",
  "rebuffer11139",
  "rebuffer11140",
  "rebuffer11141",
  "rebuffer11142",
  "rebuffer11143",
  "rebuffer11144",
  "rebuffer11145",
  "rebuffer11146",
  "rebuffer11147",
  "rebuffer11148",
  "rebuffer11150",
  "rebuffer11151",
  "rebuffer11153",
  "rebuffer11154",
  "rebuffer13549",
  "rebuffer13693",
  "rebuffer14014",
  "rebuffer14015",
  "rebuffer14017",
  "rebuffer14065",
  "rebuffer14529",
  "rebuffer14656",
  "rebuffer14820",
  "rebuffer14821",
  "rebuffer14822",
  "rebuffer14823",
  "rebuffer15256",
  "rebuffer15257",
  "rebuffer15260",
  "rebuffer15659",
  "rebuffer15660",
  "rebuffer16452",
  "rebuffer16453",
  # end of the removed cells
]

# The kit's density rules, on the GDS with the metal and Activ fill of flow/metal_fill.py
[decks]
density = true

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tpp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpp_shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_buf*.write_gray", "u_reader*.rd_gray"]
reason = "elastic-buffer pointers in a cyclic Gray code, one bit changing per step, through two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.ack"]
reason = "bridge handshake levels through two stages, each raised only after the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["u_buf*.g_entry*.word"]
reason = "elastic-buffer entries, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write", "u_bridge.held_addr", "u_bridge.held_wdata"]
reason = "held host access, taken by the core once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.ack_rdata", "u_bridge.ack_error"]
reason = "held core result, taken by the host once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx0_n", "rst_rx1_n", "rst_rx2_n", "rst_rx3_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through a two-stage reset synchronizer in every domain that they clear"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rx0_n", "rst_rx1_n", "rst_rx2_n", "rst_rx3_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that the tester drives every reset directly, and holds it still while it shifts"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "AHB-Lite signals that the slave does not use, since every beat is a single access"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are taken alike, so the slave reads only bit 1 of the transfer type"

[[timing.port]]
name = "hresetn"
input_ns = [0.0, 8.0]          # released synchronously by the fabric, with the AHB inputs' budget

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 20.0]        # a fifth of the chain clock's period, in both modes
output_pct = [0.0, 20.0]

[[timing.port]]
name = "lane*"
modes = ["shift"]
input_ns = [0.3, 2.8]

[[timing.port]]
name = "out*"
modes = ["shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "bx_zero"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[fault]]
patch = "tests/faults/guard_one_cycle.patch"
build = "make eco1-source"
fails = "bench"

# ECO 1's own targets, twice the estimate written before its first layout run (runs/eco1.rst)
[[goal]]
figure = "cells_added"
max = 1240

[[goal]]
figure = "cells_removed"
max = 1080

[[goal]]
figure = "cells_resized"
max = 30

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1820
