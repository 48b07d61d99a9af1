include = "signoff/tpp_lp.limits.toml"
design = "build/lp/design.json"

[files]
synth = "build/lp/synth/tpp.v"
def = "build/pnr/results/ihp-sg13g2/tpp/lp/6_final.def"
gds = "build/pnr/results/ihp-sg13g2/tpp/lp/6_filled.gds"

[frozen]
start = "signoff/tpp_frame.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is a new layout that takes the place of release 1.0 in the chip, so it keeps the ports, pin shapes and places, pin order and outline of the routed 1.0 block, whose die, rows and pins signoff/tpp_frame.def holds"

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
reason = "elastic-buffer pointers in a cyclic Gray code, one bit changing per step, through two stages; a lane reset clears the write pointer at once, and the read side, cleared by the core reset alone, takes that jump while the reader is held clear"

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
reason = "held core result, taken by the host once the synchronized acknowledge is seen; no reset clears it, so it stands still from before the acknowledge rises until the request falls, across a core reset too"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.stage2"]
reason = "the core reset, as the core domain releases it, taken by the bridge's host side through two hclk stages cleared by hresetn, so that every host register sees it fall and rise on the same hclk edge; the core reset lasts at least 100 ns, longer than the three hclk edges in which the host side then ends a waiting access and lowers its request"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx0_n", "rst_rx1_n", "rst_rx2_n", "rst_rx3_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through a two-stage reset synchronizer in every domain that they clear; a reset synchronizer's output reaches reset pins, and otherwise only the enables of clock gates that it opens during the reset, whose registers it clears or which are loaded again before they are read; logic reads a reset as a level only through two more stages: the host side's copy of the core reset above, and the copy of the reader resets in the core domain, which the deskew unit reads and which clears the lane readers on a core edge"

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
patch = "tests/faults/guard_one_cycle_lp.patch"
build = "make lp-source"
fails = "bench"
