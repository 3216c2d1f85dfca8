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
reason = "the result is captured by the ring node only on the synchronized acknowledge, and holds while the acknowledge is high"

[power]
# Bump feed points, written by flow/power_sources.py from the die and the M9 straps of a DEF.
# VDD bumps stand where i + j is even and VSS bumps where it is odd. The
# points lie on the M9 straps of the bump's own rail inside its landing.
sources.VDD = [
    ["M9", 31.480, 19.000],
    ["M9", 31.480, 25.000],
    ["M9", 31.480, 31.000],
    ["M9", 25.080, 19.000],
    ["M9", 25.080, 25.000],
    ["M9", 25.080, 31.000],
    ["M9", 18.680, 19.000],
    ["M9", 18.680, 25.000],
    ["M9", 18.680, 31.000],
    ["M9", 31.480, 119.000],
    ["M9", 31.480, 125.000],
    ["M9", 31.480, 131.000],
    ["M9", 25.080, 119.000],
    ["M9", 25.080, 125.000],
    ["M9", 25.080, 131.000],
    ["M9", 18.680, 119.000],
    ["M9", 18.680, 125.000],
    ["M9", 18.680, 131.000],
    ["M9", 76.280, 69.000],
    ["M9", 76.280, 75.000],
    ["M9", 76.280, 81.000],
    ["M9", 69.880, 69.000],
    ["M9", 69.880, 75.000],
    ["M9", 69.880, 81.000],
    ["M9", 76.280, 169.000],
    ["M9", 76.280, 175.000],
    ["M9", 76.280, 181.000],
    ["M9", 69.880, 169.000],
    ["M9", 69.880, 175.000],
    ["M9", 69.880, 181.000],
    ["M9", 127.480, 19.000],
    ["M9", 127.480, 25.000],
    ["M9", 127.480, 31.000],
    ["M9", 121.080, 19.000],
    ["M9", 121.080, 25.000],
    ["M9", 121.080, 31.000],
    ["M9", 127.480, 119.000],
    ["M9", 127.480, 125.000],
    ["M9", 127.480, 131.000],
    ["M9", 121.080, 119.000],
    ["M9", 121.080, 125.000],
    ["M9", 121.080, 131.000],
    ["M9", 178.680, 69.000],
    ["M9", 178.680, 75.000],
    ["M9", 178.680, 81.000],
    ["M9", 172.280, 69.000],
    ["M9", 172.280, 75.000],
    ["M9", 172.280, 81.000],
    ["M9", 178.680, 169.000],
    ["M9", 178.680, 175.000],
    ["M9", 178.680, 181.000],
    ["M9", 172.280, 169.000],
    ["M9", 172.280, 175.000],
    ["M9", 172.280, 181.000],
    ["M9", 229.880, 19.000],
    ["M9", 229.880, 25.000],
    ["M9", 229.880, 31.000],
    ["M9", 223.480, 19.000],
    ["M9", 223.480, 25.000],
    ["M9", 223.480, 31.000],
    ["M9", 229.880, 119.000],
    ["M9", 229.880, 125.000],
    ["M9", 229.880, 131.000],
    ["M9", 223.480, 119.000],
    ["M9", 223.480, 125.000],
    ["M9", 223.480, 131.000],
    ["M9", 281.080, 69.000],
    ["M9", 281.080, 75.000],
    ["M9", 281.080, 81.000],
    ["M9", 274.680, 69.000],
    ["M9", 274.680, 75.000],
    ["M9", 274.680, 81.000],
    ["M9", 268.280, 69.000],
    ["M9", 268.280, 75.000],
    ["M9", 268.280, 81.000],
    ["M9", 281.080, 169.000],
    ["M9", 281.080, 175.000],
    ["M9", 281.080, 181.000],
    ["M9", 274.680, 169.000],
    ["M9", 274.680, 175.000],
    ["M9", 274.680, 181.000],
    ["M9", 268.280, 169.000],
    ["M9", 268.280, 175.000],
    ["M9", 268.280, 181.000],
]
sources.VSS = [
    ["M9", 28.280, 69.000],
    ["M9", 28.280, 75.000],
    ["M9", 28.280, 81.000],
    ["M9", 21.880, 69.000],
    ["M9", 21.880, 75.000],
    ["M9", 21.880, 81.000],
    ["M9", 28.280, 169.000],
    ["M9", 28.280, 175.000],
    ["M9", 28.280, 181.000],
    ["M9", 21.880, 169.000],
    ["M9", 21.880, 175.000],
    ["M9", 21.880, 181.000],
    ["M9", 79.480, 19.000],
    ["M9", 79.480, 25.000],
    ["M9", 79.480, 31.000],
    ["M9", 73.080, 19.000],
    ["M9", 73.080, 25.000],
    ["M9", 73.080, 31.000],
    ["M9", 79.480, 119.000],
    ["M9", 79.480, 125.000],
    ["M9", 79.480, 131.000],
    ["M9", 73.080, 119.000],
    ["M9", 73.080, 125.000],
    ["M9", 73.080, 131.000],
    ["M9", 130.680, 69.000],
    ["M9", 130.680, 75.000],
    ["M9", 130.680, 81.000],
    ["M9", 124.280, 69.000],
    ["M9", 124.280, 75.000],
    ["M9", 124.280, 81.000],
    ["M9", 117.880, 69.000],
    ["M9", 117.880, 75.000],
    ["M9", 117.880, 81.000],
    ["M9", 130.680, 169.000],
    ["M9", 130.680, 175.000],
    ["M9", 130.680, 181.000],
    ["M9", 124.280, 169.000],
    ["M9", 124.280, 175.000],
    ["M9", 124.280, 181.000],
    ["M9", 117.880, 169.000],
    ["M9", 117.880, 175.000],
    ["M9", 117.880, 181.000],
    ["M9", 181.880, 19.000],
    ["M9", 181.880, 25.000],
    ["M9", 181.880, 31.000],
    ["M9", 175.480, 19.000],
    ["M9", 175.480, 25.000],
    ["M9", 175.480, 31.000],
    ["M9", 169.080, 19.000],
    ["M9", 169.080, 25.000],
    ["M9", 169.080, 31.000],
    ["M9", 181.880, 119.000],
    ["M9", 181.880, 125.000],
    ["M9", 181.880, 131.000],
    ["M9", 175.480, 119.000],
    ["M9", 175.480, 125.000],
    ["M9", 175.480, 131.000],
    ["M9", 169.080, 119.000],
    ["M9", 169.080, 125.000],
    ["M9", 169.080, 131.000],
    ["M9", 226.680, 69.000],
    ["M9", 226.680, 75.000],
    ["M9", 226.680, 81.000],
    ["M9", 220.280, 69.000],
    ["M9", 220.280, 75.000],
    ["M9", 220.280, 81.000],
    ["M9", 226.680, 169.000],
    ["M9", 226.680, 175.000],
    ["M9", 226.680, 181.000],
    ["M9", 220.280, 169.000],
    ["M9", 220.280, 175.000],
    ["M9", 220.280, 181.000],
    ["M9", 277.880, 19.000],
    ["M9", 277.880, 25.000],
    ["M9", 277.880, 31.000],
    ["M9", 271.480, 19.000],
    ["M9", 271.480, 25.000],
    ["M9", 271.480, 31.000],
    ["M9", 277.880, 119.000],
    ["M9", 277.880, 125.000],
    ["M9", 277.880, 131.000],
    ["M9", 271.480, 119.000],
    ["M9", 271.480, 125.000],
    ["M9", 271.480, 131.000],
]

