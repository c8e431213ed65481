# ===========================================================================
# bad_netlist.py: netlist copies on which the OCC check must fail
# ===========================================================================
# Usage: python3 tests/occ_sim/bad_netlist.py NETLIST FOLDER
# Writes FOLDER/gate_open.v and FOLDER/raw_select.v.

import os
import re
import sys

netlist, folder = sys.argv[1:3]
os.makedirs(folder, exist_ok=True)
text = open(netlist).read()


def rewire(text, instance, pin, net):
    pattern = re.compile(r"(\\" + re.escape(instance) + r"\s*\((?:[^;]*?))\." + pin + r"\(([^()]*)\)",
                         re.S)
    rewired, count = pattern.subn(lambda match: f"{match.group(1)}.{pin}({net})", text, count=1)
    if count != 1:
        sys.exit(f"bad netlist: no pin {pin} on {instance}")
    return rewired


# Core OCC gate held open by its test enable
with open(os.path.join(folder, "gate_open.v"), "w") as out:
    out.write(rewire(text, "u_occ_core.u_gate.u_icg", "SE", "1'b1"))

# Mem OCC source select straight from the test_mode port
bad = rewire(text, "u_occ_mem.u_switch.u_switch", "A2", "occ_bad_select")
top = re.search(r"^module copperhead_sch\b.*?^endmodule", bad, re.S | re.M)
if not top:
    sys.exit(f"bad netlist: no module copperhead_sch in {netlist}")
inverter = (" wire occ_bad_select;\n"
            " INVx1_ASAP7_75t_R occ_bad_inverter (.A(test_mode), .Y(occ_bad_select));\n")
bad = bad[:top.end() - len("endmodule")] + inverter + bad[top.end() - len("endmodule"):]
with open(os.path.join(folder, "raw_select.v"), "w") as out:
    out.write(bad)
print(f"bad netlist: gate_open.v and raw_select.v in {folder}")
