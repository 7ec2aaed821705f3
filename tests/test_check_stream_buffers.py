"""Tests of the quad cluster's streaming port buffer check"""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "check_stream_buffers.py"
STREAM_IN = ["in_valid", "in_last"] + ["in_data[%d]" % bit for bit in range(128)] + ["out_ready"]
STREAM_OUT = ["in_ready", "out_valid", "out_last"] + ["out_data[%d]" % bit for bit in range(128)]


def pe_netlist(direct=None):
    """A made-up PE with one buffer at each streaming port; direct names a port that meets a gate instead."""
    lines = ["module doha_vpe_compact (in_valid, in_last, in_data, in_ready, out_valid, out_last, out_data, out_ready);",
             " input in_valid;", " input in_last;", " input [127:0] in_data;", " output in_ready;",
             " output out_valid;", " output out_last;", " output [127:0] out_data;", " input out_ready;"]
    for index, port in enumerate(STREAM_IN):
        master, pin = ("AND2x2_ASAP7_75t_R", "A") if port == direct else ("BUFx2_ASAP7_75t_R", "A")
        lines.append(" %s input%d (.%s(%s),\n    .Y(net%d));" % (master, index, pin, port, index))
    for index, port in enumerate(STREAM_OUT):
        lines.append(" BUFx2_ASAP7_75t_R output%d (.A(inner%d),\n    .Y(%s));" % (index, index, port))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def cluster_netlist(extra_load=None):
    """A made-up cluster whose streaming ports run to u_pe0 and u_pe3; extra_load also feeds a buffer."""
    bus = lambda name, nets: ".%s({%s})" % (name, ", ".join(nets))
    lines = ["module doha_vpe_quad (in_valid, in_last, in_data, in_ready, out_valid, out_last, out_data, out_ready);",
             " input in_valid;", " input in_last;", " input [127:0] in_data;", " output in_ready;",
             " output out_valid;", " output out_last;", " output [127:0] out_data;", " input out_ready;"]
    for k in range(4):
        inputs = {"in_valid": "in_valid" if k == 0 else "valid%d" % k, "in_last": "in_last" if k == 0 else "last%d" % k}
        data_in = ["in_data[%d]" % bit if k == 0 else "data%d_%d" % (k, bit) for bit in reversed(range(128))]
        data_out = ["out_data[%d]" % bit if k == 3 else "data%d_%d" % (k + 1, bit) for bit in reversed(range(128))]
        pins = [".in_valid(%s)" % inputs["in_valid"], ".in_last(%s)" % inputs["in_last"], bus("in_data", data_in),
                ".in_ready(%s)" % ("in_ready" if k == 0 else "ready%d" % k),
                ".out_valid(%s)" % ("out_valid" if k == 3 else "valid%d" % (k + 1)),
                ".out_last(%s)" % ("out_last" if k == 3 else "last%d" % (k + 1)), bus("out_data", data_out),
                ".out_ready(%s)" % ("out_ready" if k == 3 else "ready%d" % (k + 1))]
        lines.append(" doha_vpe_compact u_pe%d (%s);" % (k, ",\n    ".join(pins)))
    if extra_load:
        lines.append(" BUFx2_ASAP7_75t_R extra (.A(%s),\n    .Y(spare));" % extra_load)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run(tmp_path, cluster, pe):
    (tmp_path / "cluster.v").write_text(cluster)
    (tmp_path / "pe.v").write_text(pe)
    return subprocess.run([sys.executable, str(SCRIPT), "--cluster", str(tmp_path / "cluster.v"), "--pe",
                           str(tmp_path / "pe.v")], capture_output=True, text=True)


def test_buffered_pins_and_bare_wires_pass(tmp_path):
    result = run(tmp_path, cluster_netlist(), pe_netlist())
    assert result.returncode == 0, result.stdout
    assert "PASS 262 streaming ports" in result.stdout


def test_pe_port_without_buffer_fails(tmp_path):
    result = run(tmp_path, cluster_netlist(), pe_netlist(direct="in_data[5]"))
    assert result.returncode == 1
    assert "PE port in_data[5]" in result.stdout


def test_cell_on_a_cluster_port_fails(tmp_path):
    result = run(tmp_path, cluster_netlist(extra_load="in_valid"), pe_netlist())
    assert result.returncode == 1
    assert "cluster port in_valid" in result.stdout
