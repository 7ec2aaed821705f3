"""Saturate select search against a small generated lane netlist."""
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "find_select.py"
LANE = "u_vec.gen_lane[0].u_lane."

LIBERTY = """library (small) {
  cell (INVx1) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (AND2x2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (NAND2x1) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A B)"; }
  }
  cell (OR2x2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A + B)"; }
  }
  cell (XOR2x1) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A ^ B)"; }
  }
  cell (MUX2x1) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (S) { direction : input; }
    pin (Y) { direction : output; function : "(A * S') + (B * S)"; }
  }
  cell (TIEHIx1) {
    pin (H) { direction : output; function : "1"; }
  }
  cell (SDFHx1) {
    pin (QN) { direction : output; function : "IQN"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";
    }
  }
}
"""


class Builder:
    def __init__(self):
        self.lines = []
        self.count = 0

    def cell(self, kind, pins, output="Y", name=None):
        self.count += 1
        net = f"\\{name} " if name else f"n{self.count}"
        connections = [f".{pin}({source})" for pin, source in pins.items()] + [f".{output}({net})"]
        self.lines.append(f"  {kind} g{self.count} ({', '.join(connections)});")
        return net

    def register(self, name, data="d_in"):
        self.count += 1
        self.lines.append(f"  SDFHx1 \\{name}$_DFF_P_  (.CLK(clk), .D({data}), .SE(scan_en), .SI(scan_in), "
                          f".QN(q{self.count}));")
        return self.inv(f"q{self.count}")

    def inv(self, a):
        return self.cell("INVx1", {"A": a})

    def and2(self, a, b, name=None):
        return self.cell("AND2x2", {"A": a, "B": b}, name=name)

    def nand2(self, a, b):
        return self.cell("NAND2x1", {"A": a, "B": b})

    def or2(self, a, b):
        return self.cell("OR2x2", {"A": a, "B": b})

    def xor2(self, a, b):
        return self.cell("XOR2x1", {"A": a, "B": b})

    def mux(self, select, low, high):
        if low == high:
            return low
        return self.cell("MUX2x1", {"A": low, "B": high, "S": select})

    def tree(self, step, nets):
        while len(nets) > 1:
            nets = [step(nets[i], nets[i + 1]) if i + 1 < len(nets) else nets[i] for i in range(0, len(nets), 2)]
        return nets[0]

    def select32(self, select, nets):
        for bit in range(5):
            nets = [self.mux(select[bit], nets[i], nets[i + 1]) for i in range(0, len(nets), 2)]
        return nets[0]


def write_lane(folder, variant, keep=False):
    """One lane of vpe_lane's VM2 write-back in gates, with the select built as the variant says."""
    build = Builder()
    acc = [build.register(f"{LANE}acc_q[{bit}]") for bit in range(40)]
    shift = [build.register(f"{LANE}wb_shift_q[{bit}]") for bit in range(5)]
    round_on = build.register(f"{LANE}wb_round_q")
    from_acc = build.register(f"{LANE}wb_from_acc")
    store = [build.register(f"{LANE}store_q[{bit}]") for bit in range(16)]
    one = build.cell("TIEHIx1", {}, output="H")
    zero = "1'b0"

    # Shift with the guard bit, and the masks by shift
    def extended(position):
        return zero if position == 0 else acc[min(position, 40) - 1]

    shifted = [build.select32(shift, [extended(bit + amount) for amount in range(32)]) for bit in range(17)]
    guard, acc_shifted = shifted[0], shifted[1:]
    above = [build.select32(shift, [one if bit >= amount else zero for amount in range(32)]) for bit in range(24)]
    dropped = [build.select32(shift, [one if bit + 1 < amount else zero for amount in range(32)]) for bit in range(30)]

    # Round to nearest even
    sticky = build.tree(build.or2, [build.and2(acc[bit], dropped[bit]) for bit in range(30)])
    round_bit = build.and2(round_on, guard)
    carry = round_bit
    incremented = []
    for bit in range(16):
        incremented.append(build.xor2(acc_shifted[bit], carry))
        carry = build.and2(acc_shifted[bit], carry)
    rounded = [build.and2(incremented[0], build.nand2(round_bit, build.inv(sticky)))] + incremented[1:]

    # Range check and the 32767 rounding edge
    out_of_range = build.tree(build.or2, [build.and2(build.xor2(acc[15 + bit], acc[39]), above[bit])
                                          for bit in range(24)])
    round_up = build.tree(build.and2, [guard] + acc_shifted[:15] + [build.inv(acc_shifted[15])])
    saturated = [build.inv(acc[39])] * 15 + [acc[39]]

    # Select between saturated and rounded
    name = f"{LANE}saturate" if keep else None
    if variant == "select":
        select = build.and2(round_on, build.or2(out_of_range, round_up), name=name)
        result = [build.mux(select, rounded[bit], saturated[bit]) for bit in range(16)]
    elif variant == "complement":
        select = build.nand2(round_on, build.or2(out_of_range, round_up))
        result = [build.mux(select, saturated[bit], rounded[bit]) for bit in range(16)]
    elif variant == "absent":
        high = build.and2(round_on, out_of_range, name=name)
        edge = build.and2(round_on, round_up)
        result = [build.mux(high, build.mux(edge, rounded[bit], saturated[bit]), saturated[bit])
                  for bit in range(16)]
    else:
        select = build.and2(round_on, out_of_range, name=name)
        result = [build.mux(select, rounded[bit], saturated[bit]) for bit in range(16)]

    for bit in range(16):
        build.register(f"u_vec.wb_data[{bit}]", data=build.mux(from_acc, store[bit], result[bit]))

    netlist = folder / "lane.v"
    header = "module lane (clk, scan_en, scan_in, d_in);\n input clk;\n input scan_en;\n input scan_in;\n input d_in;\n"
    netlist.write_text(header + "\n".join(build.lines) + "\nendmodule\n")
    liberty = folder / "small.lib"
    liberty.write_text(LIBERTY)
    return netlist, liberty


def run(netlist, liberty, *extra):
    command = [sys.executable, str(SCRIPT), str(netlist), "--liberty", str(liberty), "--lanes", "1",
               "--vectors", "512", *extra]
    return subprocess.run(command, capture_output=True, text=True)


def lane_row(output):
    return next(line.split() for line in output.splitlines() if line.startswith("0 "))


def test_select_found(tmp_path):
    netlist, liberty = write_lane(tmp_path, "select")
    result = run(netlist, liberty)
    assert result.returncode == 0, result.stdout
    assert "FIGURE select_lanes 1" in result.stdout
    row = lane_row(result.stdout)
    assert row[2] == "+" and row[3] == "16" and row[9] == "ok"


def test_complement_found(tmp_path):
    netlist, liberty = write_lane(tmp_path, "complement")
    result = run(netlist, liberty)
    assert result.returncode == 0, result.stdout
    assert lane_row(result.stdout)[2] == "-"


def test_select_absent_fails(tmp_path):
    netlist, liberty = write_lane(tmp_path, "absent")
    result = run(netlist, liberty)
    assert result.returncode == 1
    assert "FAIL find_select: lane 0: no net carries the saturate select" in result.stdout
    assert lane_row(result.stdout)[1] == "none"
    assert "write-back data differs" not in result.stdout


def test_select_without_the_rounding_edge_fails(tmp_path):
    netlist, liberty = write_lane(tmp_path, "wrong")
    result = run(netlist, liberty)
    assert result.returncode == 1
    assert "lane 0: write-back data differs from the RTL" in result.stdout
    assert "lane 0: no net carries the saturate select" in result.stdout


def test_kept_net_passes(tmp_path):
    netlist, liberty = write_lane(tmp_path, "select", keep=True)
    result = run(netlist, liberty, "--net", "u_vec.gen_lane[{lane}].u_lane.saturate")
    assert result.returncode == 0, result.stdout
    assert lane_row(result.stdout)[1] == f"{LANE}saturate"


def test_kept_net_with_another_function_fails(tmp_path):
    netlist, liberty = write_lane(tmp_path, "absent", keep=True)
    result = run(netlist, liberty, "--net", "u_vec.gen_lane[{lane}].u_lane.saturate")
    assert result.returncode == 1
    assert f"lane 0: {LANE}saturate does not carry the saturate select" in result.stdout


def test_missing_kept_net_fails(tmp_path):
    netlist, liberty = write_lane(tmp_path, "select")
    result = run(netlist, liberty, "--net", "u_vec.gen_lane[{lane}].u_lane.saturate")
    assert result.returncode == 1
    assert f"no driven net {LANE}saturate" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = run(tmp_path / "none.v", tmp_path / "none.lib")
    assert result.returncode == 1
    assert "FAIL find_select" in result.stdout
