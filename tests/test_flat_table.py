"""Flat timing table and SPEF scaling against made-up inputs."""
import json
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parents[1] / "scripts"
TABLE = SCRIPTS / "flat_table.py"
SCALE = SCRIPTS / "spef_scale.py"

PERIODS = {"func": 1250.0, "shift": 10000.0}

# The PE's ports with a narrow bus each, and their budgets in ps (max, min)
INPUTS = {"in_valid": 560, "in_last": 560, "in_data[0]": 560, "in_data[1]": 560, "out_ready": 500,
          "cp_start": 440, "cp_halt": 440, "rst_n": 440, "scan_en": 440, "scan_in[0]": 440, "scan_in[1]": 440}
OUTPUTS = {"in_ready": 560, "out_valid": 500, "out_last": 500, "out_data[0]": 500, "out_data[1]": 500,
           "cp_event": 440, "cp_event_code[0]": 440, "cp_busy": 440, "cp_error": 440,
           "scan_out[0]": 440, "scan_out[1]": 440}
CLUSTER_INPUTS = ["in_valid", "in_last", "in_data[0]", "in_data[1]", "out_ready", "cp_start[0]", "cp_start[1]",
                  "cp_halt[0]", "cp_halt[1]", "rst_n", "scan_en", "scan_in[0]", "scan_in[1]"]
CLUSTER_OUTPUTS = ["in_ready", "out_valid", "out_last", "out_data[0]", "out_data[1]", "cp_event[0]", "cp_event[1]",
                   "cp_event_code[0]", "cp_event_code[8]", "cp_busy[0]", "cp_busy[1]", "cp_error[0]", "cp_error[1]",
                   "scan_out[0]", "scan_out[1]"]

# Each PE's registers: early and late mean clock arrival, ps
MEANS = {"u_pe0": (400.0, 460.0), "u_pe1": (402.0, 462.0)}


def write_block_run(folder, modes=("func", "shift"), corners=("SS", "TT", "FF"), skip=()):
    for mode in modes:
        budget = 2500 if mode == "shift" else None
        for corner in corners:
            if (mode, corner) in skip:
                continue
            lines = [f"create_clock -name clk -period {PERIODS[mode] / 1000:.6f} [get_ports {{clk}}]"]
            for kind, ports in (("input", INPUTS), ("output", OUTPUTS)):
                for port, value in ports.items():
                    value = budget or value
                    reference = "-reference_pin [get_pins {u_core.x_q[3]$_DFF_P_/CLK}]"
                    lines.append(f"set_{kind}_delay 0.000000 -clock [get_clocks {{clk}}] -min -add_delay {reference} "
                                 f"[get_ports {{{port}}}]")
                    lines.append(f"set_{kind}_delay {value / 1000:.6f} -clock [get_clocks {{clk}}] -max -add_delay "
                                 f"{reference} [get_ports {{{port}}}]")
            path = folder / "timing" / mode / corner / "effective.sdc"
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text("\n".join(lines) + "\n")
    figures = {}
    for mode in modes:
        for corner in corners:
            figures[f"setup_slack_{mode}_{corner}_ns"] = 0.0424
            figures[f"hold_slack_{mode}_{corner}_ns"] = 0.0159
            figures[f"clock_arrival_clk_{mode}_{corner}_ns"] = 0.2842
    (folder / "report.json").write_text(json.dumps({"figures": figures}))


def pin_line(kind, name, direction, late, early, setup, hold):
    values = ["none" if value is None else f"{value:.3f}" for value in (late, early, setup, hold)]
    return "\t".join([kind, name, direction, *values])


def session_lines(mode, corner, changes=None):
    """A made-up report of two PEs that meets every budget; changes replace pin values by name."""
    changes = changes or {}
    lines = [f"session\t{mode}\t{corner}", "blocks\tu_pe0\tu_pe1", "annotation\t10\t0\t0",
             "unannotated_unloaded\tFAx1_ASAP7_75t_R\tCON\t6", "unannotated_unloaded\tBUFx2_ASAP7_75t_R\tY\t4",
             "memories\t30\tfakeram7_256x32\tfakeram_256x128", f"period\t{PERIODS[mode]:.3f}"]
    for block, (early, late) in MEANS.items():
        lines.append(f"registers\t{block}\t100\t{early:.3f}\t{late:.3f}\t150.000\t170.000")
    lines.append("registers\tcluster\t20\t405.000\t465.000\tnone\tnone")
    lines.append("worst\tall\t40.000\t10.000")
    lines += ["worst\tu_pe0\t42.000\t15.000", "worst\tu_pe1\t42.000\t15.000"]
    for block, (early, late) in MEANS.items():
        values = {"clk": (800.0, 150.0, 40.0, 15.0)}
        for port in INPUTS:
            values[port] = (late + 200.0, early + 100.0, 300.0, 50.0)
        for port in OUTPUTS:
            values[port] = (late + 250.0, early + 120.0, 300.0, 50.0)
        values["scan_en"] = (None, None, None, None)
        for port, entry in values.items():
            name = f"{block}/{port}"
            entry = changes.get(name, entry)
            direction = "input" if port in INPUTS or port == "clk" else "output"
            lines.append(pin_line("pin", name, direction, *entry))
    lines.append(pin_line("port", "clk", "input", 625.0, 0.0, 40.0, 15.0))
    for port in CLUSTER_INPUTS:
        entry = (None, None, None, None) if port == "scan_en" else (1000.0, 400.0, 200.0, 40.0)
        lines.append(pin_line("port", port, "input", *changes.get(port, entry)))
    for port in CLUSTER_OUTPUTS:
        lines.append(pin_line("port", port, "output", *changes.get(port, (700.0, 600.0, 300.0, 100.0))))
    lines += ["seconds\t12.5", "end"]
    return lines


def write_reports(folder, changes=None, edit=None, skip=()):
    folder.mkdir(parents=True, exist_ok=True)
    for mode in PERIODS:
        for corner in ("SS", "TT", "FF"):
            if (mode, corner) in skip:
                continue
            lines = session_lines(mode, corner, changes)
            if edit and (mode, corner) == edit[0]:
                lines = edit[1](lines)
            (folder / f"{mode}_{corner}.tsv").write_text("\n".join(lines) + "\n")


def run_table(tmp_path, **options):
    block = tmp_path / "block"
    block.mkdir(exist_ok=True)
    write_block_run(block, skip=options.pop("skip_budgets", ()))
    reports = tmp_path / "reports"
    write_reports(reports, **options)
    command = [sys.executable, str(TABLE), "--reports", str(reports), "--block-run", str(block),
               "--out", str(tmp_path / "table.txt")]
    return subprocess.run(command, capture_output=True, text=True)


def test_met_budgets_pass(tmp_path):
    result = run_table(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "flat_table: PASS" in result.stdout
    assert "PE 0 to PE 1" in result.stdout
    assert "scan PE 1 to scan out" in result.stdout
    table = (tmp_path / "table.txt").read_text()
    assert table.count("inbound port to PE 0") == 6


def test_arrival_figures_count_from_the_pe_registers(tmp_path):
    # 460 ps late mean, so an input 661.5 ps late is 201.5 ps after the PE's registers
    result = run_table(tmp_path, changes={"u_pe0/in_valid": (661.5, 500.0, 300.0, 50.0)})
    assert result.returncode == 0, result.stdout
    row = next(line for line in result.stdout.splitlines()
               if line.startswith("inbound port to PE 0 ") and line.split()[5:7] == ["func", "SS"])
    assert "201.5" in row


def test_negative_hold_fails(tmp_path):
    result = run_table(tmp_path, changes={"u_pe1/in_data[1]": (662.0, 502.0, 300.0, -3.5)})
    assert result.returncode == 1
    assert "PE 0 to PE 1: hold slack -3.5 ps" in result.stdout


def test_negative_port_setup_fails(tmp_path):
    result = run_table(tmp_path, changes={"cp_start[1]": (1000.0, 400.0, -0.2, 40.0)})
    assert result.returncode == 1
    assert "control inputs: setup slack -0.2 ps" in result.stdout


def test_late_input_over_budget_fails(tmp_path):
    # 560 ps budget, 460 ps late mean
    result = run_table(tmp_path, changes={"u_pe0/in_data[0]": (1021.0, 500.0, 10.0, 50.0)})
    assert result.returncode == 1
    assert "u_pe0/in_data[0] arrives 561.0 ps" in result.stdout


def test_late_output_over_budget_fails(tmp_path):
    # 1250 ps period less the 500 ps budget leaves 750 after the 462 ps late mean
    result = run_table(tmp_path, changes={"u_pe1/out_valid": (1213.0, 520.0, 10.0, 50.0)})
    assert result.returncode == 1
    assert "u_pe1/out_valid arrives 751.0 ps" in result.stdout


def test_early_input_before_budget_fails(tmp_path):
    # the PE 0 registers' early mean is 400 ps
    result = run_table(tmp_path, changes={"u_pe0/out_ready": (600.0, 399.0, 300.0, 20.0)})
    assert result.returncode == 1
    assert "u_pe0/out_ready changes -1.0 ps" in result.stdout


def test_scan_budgets_are_judged_in_shift_only(tmp_path):
    # 462 ps late mean: 500 ps after it is over the 440 ps of func but inside the 2500 ps of shift
    result = run_table(tmp_path, changes={"u_pe1/scan_in[0]": (962.0, 502.0, 300.0, 50.0)})
    assert result.returncode == 0, result.stdout
    assert "shown" in result.stdout
    result = run_table(tmp_path, changes={"u_pe1/scan_in[0]": (3062.0, 502.0, 300.0, 50.0)})
    assert result.returncode == 1
    assert "shift SS: scan PE 0 to PE 1: 1 inputs late, worst u_pe1/scan_in[0] arrives 2600.0 ps" in result.stdout
    assert "func SS: scan PE 0 to PE 1" not in result.stdout


def test_shown_crossing_still_fails_on_slack(tmp_path):
    result = run_table(tmp_path, changes={"u_pe0/scan_out[1]": (700.0, 520.0, 300.0, -1.0)})
    assert result.returncode == 1
    assert "func FF: scan PE 0 to PE 1: hold slack -1.0 ps" in result.stdout


def test_bad_register_count_cannot_be_judged(tmp_path):
    edit = (("func", "SS"), lambda lines: [line.replace("registers\tu_pe0\t100", "registers\tu_pe0\tmany")
                                           for line in lines])
    result = run_table(tmp_path, edit=edit)
    assert result.returncode == 2
    assert "cannot judge" in result.stdout


def test_untimed_required_crossing_fails(tmp_path):
    result = run_table(tmp_path, changes={"u_pe0/rst_n": (None, None, None, None),
                                          "u_pe1/rst_n": (None, None, None, None),
                                          "rst_n": (None, None, None, None)})
    assert result.returncode == 1
    assert "reset: no timed path" in result.stdout


def test_inside_block_miss_fails(tmp_path):
    edit = (("func", "FF"), lambda lines: [line.replace("worst\tu_pe1\t42.000\t15.000", "worst\tu_pe1\t42.000\t-4.000")
                                           for line in lines])
    result = run_table(tmp_path, edit=edit)
    assert result.returncode == 1
    assert "func FF: worst hold slack of u_pe1 -4.0 ps" in result.stdout


def test_loaded_unannotated_driver_fails(tmp_path):
    def add(lines):
        lines = [line.replace("annotation\t10\t0\t0", "annotation\t11\t0\t1") for line in lines]
        return lines[:3] + ["unannotated_loaded\tu_pe1/_100_/Y"] + lines[3:]
    result = run_table(tmp_path, edit=(("shift", "TT"), add))
    assert result.returncode == 1
    assert "loaded drivers without parasitics: u_pe1/_100_/Y" in result.stdout


def test_held_pin_that_is_timed_fails(tmp_path):
    result = run_table(tmp_path, changes={"u_pe1/scan_en": (500.0, 400.0, 100.0, 20.0)})
    assert result.returncode == 1
    assert "u_pe1/scan_en is held by case analysis but timed" in result.stdout


def test_unparsed_line_cannot_be_judged(tmp_path):
    result = run_table(tmp_path, edit=(("func", "TT"), lambda lines: lines[:5] + ["slack\t1.0"] + lines[5:]))
    assert result.returncode == 2
    assert "unparsed line" in result.stdout


def test_report_without_end_cannot_be_judged(tmp_path):
    result = run_table(tmp_path, edit=(("shift", "SS"), lambda lines: lines[:-1]))
    assert result.returncode == 2
    assert "stops before its end line" in result.stdout


def test_bad_number_cannot_be_judged(tmp_path):
    edit = (("func", "SS"), lambda lines: [line.replace("seconds\t12.5", "seconds\tnan") for line in lines])
    result = run_table(tmp_path, edit=edit)
    assert result.returncode == 2


def test_missing_corner_cannot_be_judged(tmp_path):
    result = run_table(tmp_path, skip=[("shift", "FF")])
    assert result.returncode == 2
    assert "missing report" in result.stdout


def test_missing_block_constraints_cannot_be_judged(tmp_path):
    result = run_table(tmp_path, skip_budgets=[("func", "TT")])
    assert result.returncode == 2
    assert "missing block constraints" in result.stdout


def test_pin_of_no_class_cannot_be_judged(tmp_path):
    edit = (("func", "SS"), lambda lines: lines[:-2] + [pin_line("port", "debug_out", "output", 1.0, 1.0, 1.0, 1.0)]
            + lines[-2:])
    result = run_table(tmp_path, edit=edit)
    assert result.returncode == 2
    assert "debug_out belongs to no crossing class" in result.stdout


def test_period_unlike_the_block_run_cannot_be_judged(tmp_path):
    edit = (("shift", "TT"), lambda lines: [line.replace("period\t10000.000", "period\t10.000") for line in lines])
    result = run_table(tmp_path, edit=edit)
    assert result.returncode == 2
    assert "period 10.0 ps" in result.stdout


SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "top"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []

*NAME_MAP
*1 clk_leaf
*7 u_pe2
*8 buf_a

*D_NET *1 0.001
*CONN
*I *7:clk I *D block
*I *8:A I *D BUFx2
*I *9:Y O *D BUFx8
*CAP
1 *7:clk 0.0002
2 *1:3 0.0001
*RES
1 *9:Y *1:1 30.0
2 *1:1 *1:2 20.0
3 *1:2 *8:A 10.0
4 *1:2 *1:3 11.0
5 *1:3 *7:clk 100.0
*END
"""


def test_scaled_branch_reaches_only_the_pin(tmp_path):
    source = tmp_path / "in.spef"
    source.write_text(SPEF)
    out = tmp_path / "out.spef"
    result = subprocess.run([sys.executable, str(SCALE), str(source), str(out), "--instance", "u_pe2", "--pin", "clk",
                             "--factor", "10"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    text = out.read_text()
    assert "5 *1:3 *7:clk 1000" in text
    assert "4 *1:2 *1:3 110" in text
    assert "3 *1:2 *8:A 10.0" in text
    assert "1 *9:Y *1:1 30.0" in text


def test_scaling_an_absent_pin_fails(tmp_path):
    source = tmp_path / "in.spef"
    source.write_text(SPEF)
    result = subprocess.run([sys.executable, str(SCALE), str(source), str(tmp_path / "out.spef"), "--instance", "u_pe3",
                             "--pin", "clk", "--factor", "10"], capture_output=True, text=True)
    assert result.returncode == 1
    assert "no net reaches" in result.stdout
