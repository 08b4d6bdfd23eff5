#!/usr/bin/env python3
# Good and bad inputs of the sign-off scripts

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")

INPUTS = ["core_clk", "rst_n", "stop", "test_mode", "scan_en", "spi_sck", "spi_cs_n", "spi_mosi"] + \
    [f"rx{lane}_{name}" for lane in range(4) for name in ("clk", "frame")]
OUTPUTS = ["tx_clk", "tx_valid", "spi_miso"]
BUSES = [("input", f"rx{lane}_data", 4) for lane in range(4)] + \
    [("input", "scan_in", 2), ("output", "scan_out", 2), ("output", "tx_data", 8)]


def header():
    """Return the chip top's port list, as the real netlist declares it."""
    names = INPUTS + OUTPUTS + [name for direction, name, width in BUSES]
    lines = ["module cuttyhunk (" + ", ".join(names) + ");"]
    lines += [f" input {name};" for name in INPUTS]
    lines += [f" output {name};" for name in OUTPUTS]
    lines += [f" {direction} [{width - 1}:0] {name};" for direction, name, width in BUSES]
    return lines


def pad_in(port, net):
    name = port.replace("[", "_").replace("]", "")
    return f" sg13g2_IOPadIn \\u_pad_{name}.u_cell  (.p2c({net}), .pad({port}));"


def pad_out(port, net):
    name = port.replace("[", "_").replace("]", "")
    return f" sg13g2_IOPadOut16mA \\u_pad_{name}.u_cell  (.c2p({net}), .pad({port}));"


def scan_netlist(length=6, break_at=None, reset_from=None, lockup=None, spare=None, stray=False):
    """Two chains of scan registers between the scan pads.

    break_at ties one register's scan input low, and reset_from resets the third register of chain 0 from the
    output of another one in the same chain. lockup puts a lockup latch after the first register of chain 0, which
    runs on a buffered clock ("rising") or on an inverted one ("falling"). spare adds a spare flip-flop on a tie
    cell, whose Q drives nothing ("unused") or the tx_valid pad ("used"). stray adds a functional scan register
    that is on no chain.
    """
    lines = header()
    lines += [pad_in("core_clk", "clock"), pad_in("rst_n", "reset"), pad_in("test_mode", "test"),
              pad_in("scan_en", "shift")]
    lines.append(" sg13g2_tiehi high_tie (.L_HI(high));")
    lines.append(" sg13g2_buf_1 clock_buffer (.A(clock), .X(clock_buffered));")
    lines.append(" sg13g2_inv_1 clock_inverter (.A(clock), .Y(clock_inverted));")
    for chain in range(2):
        lines.append(pad_in(f"scan_in[{chain}]", f"chain{chain}_in"))
        previous = f"chain{chain}_in"
        for index in range(length):
            scan_input = "1'b0" if break_at == (chain, index) else previous
            reset = f"chain{chain}_q{reset_from}" if reset_from is not None and chain == 0 and index == 2 else "reset"
            clock = "clock"
            if lockup and chain == 0 and index == 0:
                clock = "clock_buffered" if lockup == "rising" else "clock_inverted"
            lines.append(f" sg13g2_sdfrbpq_1 \\chain{chain}.bit{index}  (.Q(chain{chain}_q{index}), .CLK({clock}), "
                         f".RESET_B({reset}), .SCD({scan_input}), .D(1'b0), .SCE(shift));")
            previous = f"chain{chain}_q{index}"
            if lockup and chain == 0 and index == 0:
                lines.append(f" sg13g2_dllrq_1 lockup (.D({previous}), .GATE_N({clock}), .RESET_B(high), "
                             f".Q(lockup_q));")
                previous = "lockup_q"
        lines.append(f" sg13g2_and2_1 chain{chain}_gate (.A({previous}), .B(test), .X(chain{chain}_out));")
        lines.append(pad_out(f"scan_out[{chain}]", f"chain{chain}_out"))
    if spare:
        lines.append(" sg13g2_tielo spare_0_tie_0 (.L_LO(spare_low));")
        output = ".Q(spare_q), " if spare == "used" else ""
        lines.append(f" sg13g2_sdfrbp_1 spare_0_flop ({output}.CLK(clock), .RESET_B(reset), .SCD(spare_low), "
                     f".D(spare_low), .SCE(shift));")
        if spare == "used":
            lines.append(pad_out("tx_valid", "spare_q"))
    if stray:
        lines.append(" sg13g2_sdfrbpq_1 stray (.Q(stray_q), .CLK(clock), .RESET_B(reset), .SCD(1'b0), "
                     ".D(chain1_q0), .SCE(shift));")
        lines.append(pad_out("tx_valid", "stray_q"))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def lane_netlist(core_chain=1, skewed_capture=False, delay_mux=False, falling_capture=False):
    """Pads, five capture registers a lane on its own clock, and a few core_clk registers.

    core_chain sets the buffers ahead of the last core_clk register, and skewed_capture puts three extra buffers
    before lane 0's frame register. delay_mux puts a test-mode mux ahead of every capture register, whose test
    input on lane 0's frame alone passes eight delay cells. falling_capture clocks lane 0's frame register through
    an inverter.
    """
    lines = header()
    lines.append(pad_in("core_clk", "core"))
    lines.append(pad_in("rst_n", "reset"))
    lines.append(pad_in("test_mode", "test"))
    for index in range(4):
        lines.append(f" sg13g2_dfrbpq_1 core{index} (.Q(core_q{index}), .CLK(core), .RESET_B(reset), .D(core_q{index}));")
    previous = "core"
    for index in range(core_chain):
        lines.append(f" sg13g2_buf_1 core_delay{index} (.A({previous}), .X(core_delay{index}_x));")
        previous = f"core_delay{index}_x"
    lines.append(f" sg13g2_dfrbpq_1 core_far (.Q(core_far_q), .CLK({previous}), .RESET_B(reset), .D(core_q0));")
    lines.append(" sg13g2_inv_2 core_inverter (.A(core), .Y(core_inverted));")
    lines.append(" sg13g2_dfrbpq_1 core_falling (.Q(core_falling_q), .CLK(core_inverted), .RESET_B(reset), .D(core_q1));")
    for lane in range(4):
        lines.append(pad_in(f"rx{lane}_clk", f"lane{lane}_pad"))
        lines.append(f" sg13g2_buf_8 lane{lane}_root (.A(lane{lane}_pad), .X(lane{lane}_clock));")
        ports = [f"rx{lane}_frame"] + [f"rx{lane}_data[{bit}]" for bit in range(4)]
        for index, port in enumerate(ports):
            clock = f"lane{lane}_clock"
            if skewed_capture and lane == 0 and index == 0:
                for stage in range(3):
                    lines.append(f" sg13g2_buf_1 skew{stage} (.A({clock}), .X(skew{stage}_x));")
                    clock = f"skew{stage}_x"
            if falling_capture and lane == 0 and index == 0:
                lines.append(f" sg13g2_inv_1 capture_inverter (.A({clock}), .Y(capture_inverted));")
                clock = "capture_inverted"
            lines.append(pad_in(port, f"lane{lane}_d{index}"))
            data = f"lane{lane}_d{index}"
            if delay_mux:
                test_input = data
                for stage in range(8 if lane == 0 and index == 0 else 0):
                    lines.append(f" sg13g2_dlygate4sd3_1 \\lane{lane}.delay{index}_{stage}  (.A({test_input}), "
                                 f".X(lane{lane}_delay{index}_{stage}));")
                    test_input = f"lane{lane}_delay{index}_{stage}"
                lines.append(f" sg13g2_mux2_1 \\lane{lane}.mux{index}  (.A0({data}), .A1({test_input}), .S(test), "
                             f".X(lane{lane}_m{index}));")
                data = f"lane{lane}_m{index}"
            lines.append(f" sg13g2_dfrbpq_1 \\lane{lane}.capture{index}  (.Q(lane{lane}_q{index}), .CLK({clock}), "
                         f".RESET_B(reset), .D({data}));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


LANE_SDC = """create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx${lane}_clk -period 10.0 [get_ports rx${lane}_clk]
    set lane_inputs [get_ports [list rx${lane}_frame rx${lane}_data[*]]]
    set_input_delay -clock rx${lane}_clk -clock_fall -max 2.0 $lane_inputs
    set_input_delay -clock rx${lane}_clk -clock_fall -min -2.0 $lane_inputs
}
set_clock_uncertainty -setup SETUP [get_clocks {rx0_clk rx1_clk rx2_clk rx3_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {rx0_clk rx1_clk rx2_clk rx3_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
"""
FUNC_CASE = "set_case_analysis 0 [get_ports test_mode]\n"
TEST_CASE = "set_case_analysis 1 [get_ports test_mode]\n"


def reset_top(reset_valid=True):
    """A chip top whose control outputs come from registers, with or without a reset on tx_valid."""
    ports = ", ".join(INPUTS + OUTPUTS + [name for direction, name, width in BUSES])
    lines = [f"module cuttyhunk ({ports});"]
    lines += [f"  input logic {name};" for name in INPUTS]
    lines += [f"  output logic {name};" for name in OUTPUTS]
    lines += [f"  {direction} logic [{width - 1}:0] {name};" for direction, name, width in BUSES]
    lines += [
        "  logic divider;",
        "  always_ff @(posedge core_clk or negedge rst_n) begin",
        "    if (!rst_n) begin",
        "      divider <= 1'b0;",
        "      spi_miso <= 1'b0;",
        "    end else begin",
        "      divider <= ~divider;",
        "      spi_miso <= spi_mosi;",
        "    end",
        "  end",
    ]
    if reset_valid:
        lines += ["  always_ff @(posedge core_clk or negedge rst_n) tx_valid <= !rst_n ? 1'b0 : stop;"]
    else:
        lines += ["  always_ff @(posedge core_clk) if (!spi_cs_n) tx_valid <= stop;"]
    lines += [
        "  assign tx_clk = divider;",
        "  assign tx_data = '0;",
        "  assign scan_out = scan_in & {2{test_mode}};",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def layout_def(path, rows, sites, components, nets=()):
    """Write a DEF with rows of the given sites and components given as (name, master, x, y) in um."""
    width = 10080 + sites * 480 + 10000
    height = 10080 + rows * 3780 + 10000
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN cuttyhunk ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"]
    for row in range(rows):
        orientation = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} CoreSite 10080 {10080 + row * 3780} {orientation} DO {sites} BY 1 STEP 480 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += [f"- {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;"
              for name, master, x, y in components]
    lines += ["END COMPONENTS", "PINS 1 ;", "- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;", "END PINS",
              f"NETS {len(nets)} ;"]
    lines += [f"- {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + (" + USE CLOCK" if clock else "") +
              " ;" for name, pins, clock in nets]
    lines += ["END NETS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def small_def(folder, rows=200, logic=10, buffers=5, fills=3, decaps=2):
    """A DEF with a known core and a known mix of placed cells."""
    cells = [("sg13g2_nand2_1", logic), ("sg13g2_buf_1", buffers), ("sg13g2_fill_1", fills),
             ("sg13g2_decap_4", decaps)]
    components = []
    for master, count in cells:
        for index in range(count):
            components.append((f"{master}_{index}", master, 10.08 + len(components) * 4.8, 10.08))
    nets = [("core_clk", [("PIN", "core_clk")], False)]
    return layout_def(os.path.join(folder, "small.def"), rows, 300, components, nets)


def planned_def(folder, logic=62476, name="planned.def"):
    """A DEF of the planned size at 52% of its core, with a few cells of every class.

    The clock reaches one register through a tree buffer on a clock net, and the other through a buffer whose net
    only the timer knows as a clock. A spare cluster has a gate and a flip-flop on one tie cell, and a spare_
    inverter on another tie cell whose output drives logic, so it counts as logic and its tie cell as a tie. One
    inverter of a scan enable tree hangs off the scan_en pad.
    """
    classes = [
        ("flop0", "sg13g2_sdfrbpq_1"), ("flop1", "sg13g2_sdfrbpq_1"), ("lockup0", "sg13g2_dllrq_1"),
        ("fanout1", "sg13g2_buf_1"), ("fanout2", "sg13g2_buf_1"), ("fanout3", "sg13g2_buf_1"),
        ("rebuffer1", "sg13g2_buf_1"), ("rebuffer2", "sg13g2_inv_1"), ("load_slew1", "sg13g2_buf_1"),
        ("max_cap1", "sg13g2_buf_1"), ("spare_buffer", "sg13g2_buf_1"),
        ("clkbuf_0_core_clk", "sg13g2_buf_4"), ("branch_buffer", "sg13g2_buf_1"), ("gate0", "sg13g2_slgcp_1"),
        ("hold1", "sg13g2_dlygate4sd3_1"), ("hold2", "sg13g2_buf_1"), ("tie0", "sg13g2_tielo"),
        ("antenna0", "sg13g2_antennanp"), ("fill0", "sg13g2_fill_1"), ("fill1", "sg13g2_fill_1"),
        ("decap0", "sg13g2_decap_4"),
        ("spare_0_tie_0", "sg13g2_tielo"), ("spare_0_tie_1", "sg13g2_tielo"), ("spare_0_nand2_0", "sg13g2_nand2_1"),
        ("spare_0_flop", "sg13g2_sdfrbp_1"), ("spare_0_inverter_0", "sg13g2_inv_1"),
        ("fanout_shift_tree_1_0", "sg13g2_inv_1"), ("u_pad_scan_en.u_cell", "sg13g2_IOPadIn"),
    ]
    # Place the logic in rows of 300 cells, and the other cells above it
    components = [(f"nand{index}", "sg13g2_nand2_1", 10.08 + (index % 300) * 1.92, 10.08 + (index // 300) * 3.78)
                  for index in range(logic)]
    components += [(name, master, 10.08 + index * 20.0, 10.08 + 300 * 3.78) for index, (name, master) in
                   enumerate(classes)]
    nets = [("core_clk", [("PIN", "core_clk"), ("clkbuf_0_core_clk", "A")], True),
            ("clock_leaf", [("clkbuf_0_core_clk", "X"), ("flop0", "CLK"), ("branch_buffer", "A"), ("gate0", "CLK")],
             True),
            ("clock_branch", [("branch_buffer", "X"), ("flop1", "CLK")], False),
            ("spare_0_low_0", [("spare_0_tie_0", "L_LO"), ("spare_0_nand2_0", "A"), ("spare_0_nand2_0", "B"),
                               ("spare_0_flop", "D"), ("spare_0_flop", "SCD")], False),
            ("spare_0_low_1", [("spare_0_tie_1", "L_LO"), ("spare_0_inverter_0", "A")], False),
            ("spare_used", [("spare_0_inverter_0", "Y"), ("nand0", "A")], False),
            ("shift", [("u_pad_scan_en.u_cell", "p2c"), ("fanout_shift_tree_1_0", "A")], False),
            ("shift_tree", [("fanout_shift_tree_1_0", "Y"), ("spare_0_flop", "SCE")], False)]
    return layout_def(os.path.join(folder, name), 400, 1200, components, nets)


def metal_gds(path, lines, top="cuttyhunk", inductor=None, in_subcell=False):
    """Write TopMetal2 lines, each (x, y, width, length) in um running east, into a GDS file."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(top)
    holder = layout.create_cell("lines") if in_subcell else cell
    metal = layout.layer(134, 0)
    for x, y, width, length in lines:
        holder.shapes(metal).insert(db.DBox(x, y, x + length, y + width))
    if in_subcell:
        cell.insert(db.DCellInstArray(holder.cell_index(), db.DTrans(db.DVector(100.0, 0.0))))
    if inductor:
        cell.shapes(layout.layer(27, 0)).insert(db.DBox(*inductor))
    layout.write(path)
    return path


class Runner:
    def __init__(self, out):
        self.out = out
        self.passed = 0
        self.failed = 0

    def expect(self, name, command, passes, messages=(), ending=" PASS"):
        """Run one script and compare its exit and output with what the case expects."""
        print(f"test: {name}", flush=True)
        result = subprocess.run([sys.executable] + command, capture_output=True, text=True, cwd=ROOT)
        output = result.stdout + result.stderr
        verdict = output.strip().splitlines()[-1] if output.strip() else ""
        missing = [message for message in messages if message not in output]
        if passes:
            good = result.returncode == 0 and verdict.endswith(ending) and not missing
        else:
            good = result.returncode != 0 and verdict.endswith(" FAIL") and not missing
        if good:
            self.passed += 1
            print(f"ok: {name}", flush=True)
        else:
            self.failed += 1
            print(f"not ok: {name} (exit {result.returncode}, missing {missing})\n{output[-3000:]}", flush=True)

    def write(self, name, text):
        path = os.path.join(self.out, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "test"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    simulator = os.environ.get("CHECK_SIMULATOR", "")
    layout = os.environ.get("CHECK_LAYOUT", "")
    if not simulator or not layout:
        print("test: CHECK_SIMULATOR and CHECK_LAYOUT must hold the tool command lines (make checks-test sets them)")
        print("0 passed, 1 failed")
        sys.exit(1)
    runner = Runner(args.out)
    out = args.out

    # Scan shift
    scan = os.path.join(SCRIPTS, "scan_shift.py")
    tool = ["--simulator", simulator]
    runner.expect("scan shift passes two good chains, one with a lockup latch between clock trees, and leaves out "
                  "an unused spare flip-flop",
                  [scan, "--netlist", runner.write("scan_good.v", scan_netlist(lockup="rising", spare="unused")),
                   "--out", f"{out}/scan_good"] + tool, True,
                  ["chain 0 traced through 7 elements", "1 scan flops on no traced chain, 1 of them spare"])
    runner.expect("scan shift fails a functional scan register on no chain",
                  [scan, "--netlist", runner.write("scan_stray.v", scan_netlist(stray=True)),
                   "--out", f"{out}/scan_stray"] + tool, False,
                  ["1 scan flops that are no spares are on no traced chain, first stray"])
    runner.expect("scan shift fails a spare flip-flop whose Q drives a pad, which is no longer a spare",
                  [scan, "--netlist", runner.write("scan_used_spare.v", scan_netlist(spare="used")),
                   "--out", f"{out}/scan_used_spare"] + tool, False,
                  ["1 scan flops on no traced chain, 0 of them spare",
                   "1 scan flops that are no spares are on no traced chain, first spare_0_flop"])
    runner.expect("scan shift fails a lockup latch that holds a bit for a whole cycle",
                  [scan, "--netlist", runner.write("scan_lockup.v", scan_netlist(lockup="falling")),
                   "--out", f"{out}/scan_lockup"] + tool, False, ["differs from the 6 registers on it"])
    runner.expect("scan shift fails a chain whose scan input is tied low",
                  [scan, "--netlist", runner.write("scan_broken.v", scan_netlist(break_at=(1, 3))),
                   "--out", f"{out}/scan_broken"] + tool, False, ["chain 1: "])
    runner.expect("scan shift fails a reset pin driven by a register in the chain",
                  [scan, "--netlist", runner.write("scan_reset.v", scan_netlist(reset_from=0)),
                   "--out", f"{out}/scan_reset"] + tool, False, ["a reset pin was low or unknown while shifting"])
    runner.expect("scan shift fails without its netlist",
                  [scan, "--netlist", f"{out}/absent.v", "--out", f"{out}/scan_absent"] + tool, False,
                  ["missing input file"])

    # Unknown outputs after reset
    reset = os.path.join(SCRIPTS, "x_after_reset.py")
    runner.expect("x_after_reset passes a top whose outputs are all reset",
                  [reset, runner.write("reset_good.sv", reset_top()), "--out", f"{out}/reset_good"] + tool, True)
    runner.expect("x_after_reset fails a tx_valid register without reset",
                  [reset, runner.write("reset_bad.sv", reset_top(reset_valid=False)), "--out", f"{out}/reset_bad"] +
                  tool, False, ["tx_valid was unknown"])

    # Lane windows
    lane = os.path.join(SCRIPTS, "lane_report.py")
    layout_tool = ["--layout-tool", layout]
    netlist = runner.write("lanes.v", lane_netlist())
    good_sdc_text = LANE_SDC.replace("SETUP", "0.3")
    good_sdc = runner.write("lanes.sdc", good_sdc_text)
    runner.expect("lane_report passes lanes inside the window",
                  [lane, netlist, "--sdc", good_sdc, "--out", f"{out}/lane_good"] + layout_tool, True)
    runner.expect("lane_report fails lanes that need more than the window",
                  [lane, netlist, "--sdc", runner.write("lanes_wide.sdc", LANE_SDC.replace("SETUP", "3.5")),
                   "--out", f"{out}/lane_wide"] + layout_tool, False,
                  ["outside the 2.0 to 8.0 ns that the board gives"])
    muxed = runner.write("lanes_muxed.v", lane_netlist(delay_mux=True))
    runner.expect("lane_report passes lanes behind test-mode delay muxes held in functional mode",
                  [lane, muxed, "--sdc", runner.write("lanes_func.sdc", good_sdc_text + FUNC_CASE),
                   "--out", f"{out}/lane_muxed"] + layout_tool, True)
    runner.expect("lane_report fails a lane whose pad-to-register delays spread too far",
                  [lane, muxed, "--sdc", runner.write("lanes_test.sdc", good_sdc_text + TEST_CASE),
                   "--out", f"{out}/lane_spread"] + layout_tool, False,
                  ["lane 0 pad-to-register delays spread by"])
    runner.expect("lane_report fails a lane clock of the wrong period",
                  [lane, netlist, "--sdc", runner.write("lanes_period.sdc", good_sdc_text.replace(
                      "-period 10.0", "-period 12.0")), "--out", f"{out}/lane_period"] + layout_tool, False,
                  ["rx0_clk has a period of 12.000 ns"])
    runner.expect("lane_report fails a capture register on the falling edge",
                  [lane, runner.write("lanes_falling.v", lane_netlist(falling_capture=True)), "--sdc", good_sdc,
                   "--out", f"{out}/lane_falling"] + layout_tool, False,
                  ["rx0_frame is captured on the fall edge for setup"])
    runner.expect("lane_report fails without its database",
                  [lane, f"{out}/absent.odb", "--sdc", good_sdc, "--out", f"{out}/lane_absent"] + layout_tool, False,
                  ["missing input file"])

    # Clock trees and lane data delays
    clock = os.path.join(SCRIPTS, "clock_report.py")
    runner.expect("clock_report passes short, balanced trees",
                  [clock, netlist, "--sdc", good_sdc, "--out", f"{out}/clock_good"] + layout_tool, True)
    runner.expect("clock_report fails a long core_clk branch",
                  [clock, runner.write("lanes_long.v", lane_netlist(core_chain=40)), "--sdc", good_sdc,
                   "--out", f"{out}/clock_long"] + layout_tool, False,
                  ["core_clk over every register and macro clock pin, rise edge: insertion"])
    runner.expect("clock_report fails a skewed capture register",
                  [clock, runner.write("lanes_skewed.v", lane_netlist(skewed_capture=True)), "--sdc", good_sdc,
                   "--out", f"{out}/clock_skewed"] + layout_tool, False,
                  ["rx0_clk over the five capture registers, rise edge: skew"])

    # Size
    size = os.path.join(SCRIPTS, "size_report.py")
    clock_sdc = runner.write("small.sdc", "create_clock -name core_clk -period 7.5 [get_ports core_clk]\n")
    planned = planned_def(out)
    runner.expect("size_report passes a design of the planned size at 52%, and sorts every class",
                  [size, planned, "--sdc", clock_sdc, "--out", f"{out}/size_planned"] + layout_tool, True,
                  ["placed cells by class: registers 3, logic 62477, fanout and repair buffers 9, clock tree cells 3, "
                   "hold and delay buffers 2, tie cells 2, spare cells 3, antenna diodes 1",
                   "spare cells by query: 1 gates, 1 flip-flops, 1 tie cells", "scan_en 1,"])
    runner.expect("size_report fails a design a point above 52%",
                  [size, planned_def(out, logic=63676, name="planned_full.def"), "--sdc", clock_sdc,
                   "--out", f"{out}/size_full"] + layout_tool, False, ["outside 52.0% +- 0.5 points"])
    runner.expect("size_report fails a small design in a large core, counting only logic and buffers",
                  [size, small_def(out), "--sdc", clock_sdc, "--out", f"{out}/size_small"] + layout_tool, False,
                  ["15 placed cells, outside", "core utilization is 0.", "3 fill, 2 decap and 0 tap cells left out"])
    runner.expect("size_report fails when a class record is missing",
                  [size, planned, "--sdc", clock_sdc, "--out", f"{out}/size_no_class",
                   "--layout-tool", f"{layout} | grep -v '^CHECK class name=ties '"], False,
                  ["printed no class record for ties/ties"])
    runner.expect("size_report fails classes that do not add up to the placed cells",
                  [size, planned, "--sdc", clock_sdc, "--out", f"{out}/size_lost_cell",
                   "--layout-tool", f"{layout} | sed 's/part=gates cells=62477 /part=gates cells=62476 /'"], False,
                  ["the classes of placed cells add up to 62499, not to the 62500 placed cells"])
    runner.expect("size_report fails without its database",
                  [size, f"{out}/absent.odb", "--out", f"{out}/size_absent"] + layout_tool, False,
                  ["missing input file"])

    # TopMetal2 spacing beside wide lines
    spacing = os.path.join(SCRIPTS, "wide_spacing.py")
    runner.expect("wide_spacing passes wide lines 5 um apart, narrow lines 3 um apart and a short run beside a wide "
                  "line",
                  [spacing, metal_gds(f"{out}/metal_good.gds", [(0, 0, 10, 100), (0, 15, 10, 100), (0, 40, 3, 100),
                                                                (0, 46, 3, 100), (0, 70, 10, 40), (0, 83, 3, 40)]),
                   "--out", f"{out}/spacing_good"], True,
                  ["no TopMetal2 space under 5.0 um beside a line wider than 5.0 um over 50.0 um"])
    runner.expect("wide_spacing fails two wide lines 3 um apart inside a cell, as at a core ring",
                  [spacing, metal_gds(f"{out}/metal_rings.gds", [(0, 0, 10, 100), (0, 13, 10, 100)],
                                      in_subcell=True), "--out", f"{out}/spacing_rings"], False,
                  ["150.00  11.50  3.00      100.00", "rule TM2.bR is broken at 1 place"])
    runner.expect("wide_spacing fails a narrow line 3 um beside a wide one",
                  [spacing, metal_gds(f"{out}/metal_narrow.gds", [(0, 0, 10, 100), (0, 13, 3, 60)]),
                   "--out", f"{out}/spacing_narrow"], False, ["rule TM2.bR is broken at 1 place"])
    runner.expect("wide_spacing leaves out an inductor region, as the rule does",
                  [spacing, metal_gds(f"{out}/metal_inductor.gds", [(0, 0, 10, 100), (0, 13, 10, 100)],
                                      inductor=(-5, -5, 105, 30)), "--out", f"{out}/spacing_inductor"], True)
    runner.expect("wide_spacing fails a layout without TopMetal2",
                  [spacing, metal_gds(f"{out}/metal_empty.gds", []), "--out", f"{out}/spacing_empty"], False,
                  ["holds no TopMetal2"])
    runner.expect("wide_spacing fails a layout without the top cell",
                  [spacing, metal_gds(f"{out}/metal_other.gds", [(0, 0, 10, 100)], top="other"),
                   "--out", f"{out}/spacing_other"], False, ["has no cell cuttyhunk"])
    runner.expect("wide_spacing fails a rule table without the rule",
                  [spacing, f"{out}/metal_good.gds", "--rules", runner.write("rules_bad.json", '{"drc_rules": {}}'),
                   "--out", f"{out}/spacing_rules"], False, ["cannot read rule TM2.bR"])
    runner.expect("wide_spacing fails without its layout",
                  [spacing, f"{out}/absent.gds", "--out", f"{out}/spacing_absent"], False, ["missing input file"])

    # Spare removal of the equivalence check: a spare that a fix uses stays and is compared like any cell
    removal = os.path.join(ROOT, "tests", "spare_removal.py")
    spare_netlist = runner.write("spares.v", "\n".join([
        "module cuttyhunk (core_clk, rst_n, scan_en, spi_mosi, tx_valid, spi_miso, tx_clk);",
        " input core_clk;", " input rst_n;", " input scan_en;", " input spi_mosi;",
        " output tx_valid;", " output spi_miso;", " output tx_clk;",
        " sg13g2_tielo spare_0_tie_0 (.L_LO(spare_low));",
        " sg13g2_tielo spare_0_tie_1 (.L_LO(spare_spent));",
        " sg13g2_nand2_1 spare_0_nand2_0 (.A(spare_low), .B(spare_low), .Y(constant_one));",
        " sg13g2_and2_1 fixed_gate (.A(constant_one), .B(spi_mosi), .X(tx_valid));",
        " sg13g2_nor2_1 spare_0_nor2_0 (.A(spi_mosi), .B(spare_low), .Y(tx_clk));",
        " sg13g2_inv_1 spare_0_inverter_0 (.A(spare_low), .Y(spare_open));",
        " sg13g2_inv_1 spare_0_inverter_1 (.A(spare_spent));",
        " sg13g2_sdfrbp_1 spare_0_flop (.CLK(core_clk), .RESET_B(rst_n), .SCE(scan_en), .D(spi_mosi), "
        ".SCD(spare_low), .Q(spi_miso));",
        " sg13g2_sdfrbp_1 spare_1_flop (.CLK(core_clk), .RESET_B(rst_n), .SCE(scan_en), .D(spare_low), "
        ".SCD(spare_low));",
        "endmodule", ""]))
    used = ["spare_0_nand2_0", "spare_0_nor2_0", "spare_0_flop", "spare_0_tie_0", "fixed_gate"]
    unused = ["spare_0_inverter_0", "spare_0_inverter_1", "spare_0_tie_1", "spare_1_flop"]
    runner.expect("spare removal keeps the spares that a fix uses and drops the unused ones and their own tie",
                  [removal, "--netlist", spare_netlist, "--kept"] + used + ["--removed"] + unused, True)
    runner.expect("spare removal fails where a used spare is expected to go",
                  [removal, "--netlist", spare_netlist, "--kept", "fixed_gate", "--removed", "spare_0_nand2_0"], False,
                  ["spare_0_nand2_0 stayed, and it is an unused spare"])

    # Verdict of the scripts with the pending list
    verdict = os.path.join(SCRIPTS, "checks_verdict.py")
    pending = runner.write("pending", "cuttyhunk:drc:rule/X  a sign-off row, not the scripts'\n"
                           "size_report  a listed miss\n")
    runner.expect("checks_verdict passes scripts that all pass with no row of theirs",
                  [verdict, "--pending", runner.write("pending_empty", ""), "--passed", "scan_shift", "size_report",
                   "--failed"], True)
    runner.expect("checks_verdict keeps a listed failure open and passes",
                  [verdict, "--pending", pending, "--passed", "scan_shift", "--failed", "size_report"], True,
                  ["open: size_report, listed in the pending list: a listed miss", "CHECKS OPEN: size_report"],
                  ending=" OPEN: size_report")
    runner.expect("checks_verdict fails a failure without a row",
                  [verdict, "--pending", pending, "--passed", "size_report", "--failed", "scan_shift"], False,
                  ["failed: scan_shift", "failed: size_report passed, but the pending list still holds its row"])
    runner.expect("checks_verdict fails a row that is no key and reason",
                  [verdict, "--pending", runner.write("pending_bad", "size_report\n"), "--failed", "size_report"],
                  False, ["a row needs a key and a reason"])

    print(f"{runner.passed} passed, {runner.failed} failed")
    sys.exit(1 if runner.failed else 0)


if __name__ == "__main__":
    main()
