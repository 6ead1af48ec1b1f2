include = ["signoff/dmu.limits.toml", "signoff/frozen_except.toml"]
design = "design.json"

[files]
synth = "build/synth/dmu.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

[frozen]
start = "build/start/build/dmu/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "The block is a functional ECO on the routed block of release 1.1. The patch removes the gates of the old next-state logic of the error counters' bit 0, of both lanes' drop counters, of each lane read side's taken pointer, release pointer and output-register valid flag, and of each lane front end's write flag, with the hold cells on their D pins, once nothing reads them. signoff/frozen_except.toml lists those cells, as the ECO stage wrote them. The ECO's second round gives six cells on the block's worst setup path, whose slack the rerouted neighbouring wires and the patch's new loads had thinned, a faster threshold flavor of the same footprint and pins. They are not listed, because the placement item counts no change of flavor in place (cells_resized counts it), nor is the fill that the new cells replace, because the placement item counts no fill cell; the ECO stage writes both to lists of its own."

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are inserted after placement, and scan_en is 0 in the functional mode."

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_rx.u_write.write_pointer_gray", "g_lane[*].u_rx.u_write.write_pointer", "g_lane[*].u_rx.u_write.drop_count_gray", "g_lane[*].u_rx.u_write.drop_count", "g_lane[*].u_rx.u_write.accept"]
reason = "The write pointer and the drop counter cross to core_clk in Gray code through a two-flop synchronizer per bit, and the accept flag is a level. Synthesis merges the top bit of each Gray register with its binary twin, so both names are listed."

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_rx.u_read.release_pointer_gray", "g_lane[*].u_rx.u_read.taken_pointer", "g_lane[*].u_rx.u_read.accept_request"]
reason = "The release pointer (beats taken by the front end) crosses to the lane clock in Gray code through a two-flop synchronizer per bit, and the accept request is a level. Its top Gray bit is merged with the binary twin."

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_rx.u_write.ctl_bits"]
to = ["g_lane[*].u_rx.u_read.held_ctl"]
reason = "The control bit of an elastic-buffer entry is read only after the synchronized write pointer shows the entry, and that comparison enables held_ctl."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "The core reset enters the core and both lane domains, each through its own two-flop reset synchronizer."

[[crossing]]
scheme = "reset"
from = ["rx_lrst0_n", "rx_lrst1_n"]
reason = "A lane reset enters its lane domain and the core through a two-flop reset synchronizer in each."

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "The register port ignores address bits 1 and 0 because every register is a 32-bit word."

[[rebuilt]]
committed = "signoff/frozen_except.toml"
built = "build/eco/frozen_except.toml"

[[rebuilt]]
committed = "views/dmu_west_pins.txt"
built = "build/views/dmu_west_pins.txt"
