# betanzos: implementation settings, shared by the sign-off and the sustained-load IR configurations

design = "design.json"

[files]
synth = "build/flow/results/asap7/betanzos/base/1_2_yosys.v"
def = "build/flow/results/asap7/betanzos/eco/6_final.def"
gds = "build/flow/results/asap7/betanzos/eco/6_final.gds"

# Modes: functional with scan_en low, and scan shift at 100 MHz
[[mode]]
name = "func"
sdc = ["constraints/betanzos_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/betanzos_shift.sdc"]

# Scan flops replace the plain ones after the floorplan, and the chains are
# stitched by placement; the RTL has the scan ports with scan_out tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Macro models: the kit's 256x128 and 256x64 models OR their writes, and the
# 64x256 ships with an empty stub.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# Reserved input bits
[[allow]]
what = "unread_input"
names = ["md_data[137]", "md_data[138]", "md_data[139]", "md_data[140]", "md_data[141]", "md_data[142]", "md_data[143]",
         "oe_data[57]", "oe_data[58]", "oe_data[59]", "oe_data[60]", "oe_data[61]", "oe_data[62]", "oe_data[63]",
         "oe_data[72]", "oe_data[73]", "oe_data[74]", "oe_data[75]", "oe_data[76]", "oe_data[77]", "oe_data[78]", "oe_data[79]",
         "oe_data[80]", "oe_data[81]", "oe_data[82]", "oe_data[83]", "oe_data[84]", "oe_data[85]", "oe_data[86]", "oe_data[87]",
         "oe_data[88]", "oe_data[89]", "oe_data[90]", "oe_data[91]", "oe_data[92]", "oe_data[93]", "oe_data[94]", "oe_data[95]",
         "ack_data[9]", "ack_data[10]", "ack_data[11]", "ack_data[12]", "ack_data[13]", "ack_data[14]", "ack_data[15]"]
reason = "reserved bits of the market update, own-order and acknowledge layouts, which the specification says are ignored"

# Crossings between the ring node and the core, and the reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset pin enters only the first flop of reset_sync in its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "in shift mode scan_en is timed, not held, so each reset pin reaches the first flop of reset_sync through that flop's data input, as in the functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_req"]
reason = "the ring's request is taken by sync_2ff u_request_sync in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_core_if.ring_ack", "u_ring_core_if.core_live_out"]
reason = "the core's acknowledge and live flag are taken by sync_2ff u_ack_sync and u_live_sync in the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_cmd", "u_ring_node.ring_arg0", "u_ring_node.ring_arg1", "u_ring_node.ring_data"]
reason = "the held command is copied into the core only on the synchronized request, and holds while the request is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core_if.ring_result"]
reason = "the result is captured by the ring node only on the synchronized acknowledge, and has no reset, so it holds from the rise of the acknowledge until the node has captured it, a core reset included"

[power]
# Bump feed points, written by flow/power_sources.py from the die and the M9 straps of a DEF.
# VDD bumps stand where i + j is even and VSS bumps where it is odd. The
# points lie on the M9 straps of the bump's own rail inside its landing.
sources.VDD = [
    ["M9", 29.680, 19.000],
    ["M9", 29.680, 25.000],
    ["M9", 29.680, 31.000],
    ["M9", 23.680, 19.000],
    ["M9", 23.680, 25.000],
    ["M9", 23.680, 31.000],
    ["M9", 29.680, 119.000],
    ["M9", 29.680, 125.000],
    ["M9", 29.680, 131.000],
    ["M9", 23.680, 119.000],
    ["M9", 23.680, 125.000],
    ["M9", 23.680, 131.000],
    ["M9", 77.680, 69.000],
    ["M9", 77.680, 75.000],
    ["M9", 77.680, 81.000],
    ["M9", 71.680, 69.000],
    ["M9", 71.680, 75.000],
    ["M9", 71.680, 81.000],
    ["M9", 77.680, 169.000],
    ["M9", 77.680, 175.000],
    ["M9", 77.680, 181.000],
    ["M9", 71.680, 169.000],
    ["M9", 71.680, 175.000],
    ["M9", 71.680, 181.000],
    ["M9", 131.680, 19.000],
    ["M9", 131.680, 25.000],
    ["M9", 131.680, 31.000],
    ["M9", 125.680, 19.000],
    ["M9", 125.680, 25.000],
    ["M9", 125.680, 31.000],
    ["M9", 119.680, 19.000],
    ["M9", 119.680, 25.000],
    ["M9", 119.680, 31.000],
    ["M9", 131.680, 119.000],
    ["M9", 131.680, 125.000],
    ["M9", 131.680, 131.000],
    ["M9", 125.680, 119.000],
    ["M9", 125.680, 125.000],
    ["M9", 125.680, 131.000],
    ["M9", 119.680, 119.000],
    ["M9", 119.680, 125.000],
    ["M9", 119.680, 131.000],
    ["M9", 179.680, 69.000],
    ["M9", 179.680, 75.000],
    ["M9", 179.680, 81.000],
    ["M9", 173.680, 69.000],
    ["M9", 173.680, 75.000],
    ["M9", 173.680, 81.000],
    ["M9", 179.680, 169.000],
    ["M9", 179.680, 175.000],
    ["M9", 179.680, 181.000],
    ["M9", 173.680, 169.000],
    ["M9", 173.680, 175.000],
    ["M9", 173.680, 181.000],
    ["M9", 227.680, 19.000],
    ["M9", 227.680, 25.000],
    ["M9", 227.680, 31.000],
    ["M9", 221.680, 19.000],
    ["M9", 221.680, 25.000],
    ["M9", 221.680, 31.000],
    ["M9", 227.680, 119.000],
    ["M9", 227.680, 125.000],
    ["M9", 227.680, 131.000],
    ["M9", 221.680, 119.000],
    ["M9", 221.680, 125.000],
    ["M9", 221.680, 131.000],
    ["M9", 281.680, 69.000],
    ["M9", 281.680, 75.000],
    ["M9", 281.680, 81.000],
    ["M9", 275.680, 69.000],
    ["M9", 275.680, 75.000],
    ["M9", 275.680, 81.000],
    ["M9", 269.680, 69.000],
    ["M9", 269.680, 75.000],
    ["M9", 269.680, 81.000],
    ["M9", 281.680, 169.000],
    ["M9", 281.680, 175.000],
    ["M9", 281.680, 181.000],
    ["M9", 275.680, 169.000],
    ["M9", 275.680, 175.000],
    ["M9", 275.680, 181.000],
    ["M9", 269.680, 169.000],
    ["M9", 269.680, 175.000],
    ["M9", 269.680, 181.000],
]
sources.VSS = [
    ["M9", 26.680, 69.000],
    ["M9", 26.680, 75.000],
    ["M9", 26.680, 81.000],
    ["M9", 20.680, 69.000],
    ["M9", 20.680, 75.000],
    ["M9", 20.680, 81.000],
    ["M9", 26.680, 169.000],
    ["M9", 26.680, 175.000],
    ["M9", 26.680, 181.000],
    ["M9", 20.680, 169.000],
    ["M9", 20.680, 175.000],
    ["M9", 20.680, 181.000],
    ["M9", 80.680, 19.000],
    ["M9", 80.680, 25.000],
    ["M9", 80.680, 31.000],
    ["M9", 74.680, 19.000],
    ["M9", 74.680, 25.000],
    ["M9", 74.680, 31.000],
    ["M9", 68.680, 19.000],
    ["M9", 68.680, 25.000],
    ["M9", 68.680, 31.000],
    ["M9", 80.680, 119.000],
    ["M9", 80.680, 125.000],
    ["M9", 80.680, 131.000],
    ["M9", 74.680, 119.000],
    ["M9", 74.680, 125.000],
    ["M9", 74.680, 131.000],
    ["M9", 68.680, 119.000],
    ["M9", 68.680, 125.000],
    ["M9", 68.680, 131.000],
    ["M9", 128.680, 69.000],
    ["M9", 128.680, 75.000],
    ["M9", 128.680, 81.000],
    ["M9", 122.680, 69.000],
    ["M9", 122.680, 75.000],
    ["M9", 122.680, 81.000],
    ["M9", 128.680, 169.000],
    ["M9", 128.680, 175.000],
    ["M9", 128.680, 181.000],
    ["M9", 122.680, 169.000],
    ["M9", 122.680, 175.000],
    ["M9", 122.680, 181.000],
    ["M9", 176.680, 19.000],
    ["M9", 176.680, 25.000],
    ["M9", 176.680, 31.000],
    ["M9", 170.680, 19.000],
    ["M9", 170.680, 25.000],
    ["M9", 170.680, 31.000],
    ["M9", 176.680, 119.000],
    ["M9", 176.680, 125.000],
    ["M9", 176.680, 131.000],
    ["M9", 170.680, 119.000],
    ["M9", 170.680, 125.000],
    ["M9", 170.680, 131.000],
    ["M9", 230.680, 69.000],
    ["M9", 230.680, 75.000],
    ["M9", 230.680, 81.000],
    ["M9", 224.680, 69.000],
    ["M9", 224.680, 75.000],
    ["M9", 224.680, 81.000],
    ["M9", 218.680, 69.000],
    ["M9", 218.680, 75.000],
    ["M9", 218.680, 81.000],
    ["M9", 230.680, 169.000],
    ["M9", 230.680, 175.000],
    ["M9", 230.680, 181.000],
    ["M9", 224.680, 169.000],
    ["M9", 224.680, 175.000],
    ["M9", 224.680, 181.000],
    ["M9", 218.680, 169.000],
    ["M9", 218.680, 175.000],
    ["M9", 218.680, 181.000],
    ["M9", 278.680, 19.000],
    ["M9", 278.680, 25.000],
    ["M9", 278.680, 31.000],
    ["M9", 272.680, 19.000],
    ["M9", 272.680, 25.000],
    ["M9", 272.680, 31.000],
    ["M9", 278.680, 119.000],
    ["M9", 278.680, 125.000],
    ["M9", 278.680, 131.000],
    ["M9", 272.680, 119.000],
    ["M9", 272.680, 125.000],
    ["M9", 272.680, 131.000],
]

