#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

LIBRARY = "{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib"
CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}


def run_sta(directory, corner, body):
    script = os.path.join(directory, f"{corner}.tcl")
    with open(script, "w") as file:
        file.write(f"read_liberty {LIBRARY.format(pdk=os.environ['PDK_ROOT'], corner=CORNERS[corner])}\n")
        file.write(body)
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script],
                            capture_output=True, text=True, cwd=directory)
    if result.returncode != 0 or "Error" in result.stdout + result.stderr:
        sys.exit(f"sta failed at {corner}:\n{result.stdout}{result.stderr}")
    return result.stdout


def report_lines(text):
    # the launch half of the report, up to the data arrival
    lines = text.split("data arrival time")[0].splitlines()
    if not any(" f0/CLK " in line or " b4/A " in line for line in lines):
        sys.exit("no path in the sta report:\n" + text)
    return lines


# repeater chain

def leg(arguments):
    stages = 6
    segments = 40
    cell = "sky130_fd_sc_hd__clkbuf_16"
    print(f"clkbuf_16 chain, {arguments.resistance} ohm/um, {arguments.capacitance} fF/um, ss, late derate 1.05")
    print(f"{'spacing':>8} {'edge':>5} {'stage ns':>9} {'ns/mm':>7} {'far slew':>9}")
    for length in arguments.lengths:
        with tempfile.TemporaryDirectory() as directory:
            with open(os.path.join(directory, "chain.v"), "w") as file:
                file.write("module chain (input in, output out);\n")
                file.write("".join(f"  wire n{index};\n" for index in range(stages + 1)))
                file.write(f"  {cell} b0 (.A(in), .X(n0));\n")
                for index in range(1, stages + 1):
                    file.write(f"  {cell} b{index} (.A(n{index - 1}), .X(n{index}));\n")
                file.write(f"  assign out = n{stages};\nendmodule\n")

            with open(os.path.join(directory, "chain.spef"), "w") as file:
                file.write('*SPEF "IEEE 1481-1998"\n*DESIGN "chain"\n*DATE ""\n*VENDOR ""\n*PROGRAM ""\n'
                           '*VERSION ""\n*DESIGN_FLOW ""\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n'
                           '*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n')
                segment_cap = arguments.capacitance * length / segments
                segment_res = arguments.resistance * length / segments
                for index in range(stages):
                    nodes = [f"b{index}:X"] + [f"n{index}:{k}" for k in range(1, segments)] + [f"b{index + 1}:A"]
                    file.write(f"*D_NET n{index} {arguments.capacitance * length:.4f}\n*CONN\n"
                               f"*I b{index}:X O\n*I b{index + 1}:A I\n*CAP\n")
                    for k, node in enumerate(nodes):
                        share = 0.5 if k in (0, len(nodes) - 1) else 1.0
                        file.write(f"{k + 1} {node} {segment_cap * share:.5f}\n")
                    file.write("*RES\n")
                    for k in range(segments):
                        file.write(f"{k + 1} {nodes[k]} {nodes[k + 1]} {segment_res:.5f}\n")
                    file.write("*END\n\n")

            for edge in ("rise", "fall"):
                text = run_sta(directory, "ss", f"""read_verilog chain.v
link_design chain
read_spef chain.spef
create_clock -name clk -period 10
set_input_delay 0 -clock clk [get_ports in]
set_output_delay 0 -clock clk [get_ports out]
set_input_transition 0.3 [get_ports in]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
report_checks -{edge}_to [get_ports out] -fields {{slew input_pins}} -digits 4
""")
                # one steady stage: the wire into b4 and b4 itself
                wire = cell_delay = slew = None
                for line in report_lines(text):
                    fields = line.split()
                    if " b4/A " in line:
                        slew, wire = float(fields[0]), float(fields[1])
                    if " b4/X " in line:
                        cell_delay = float(fields[1])
                if None in (wire, cell_delay, slew):
                    sys.exit("stage b4 not found in the report:\n" + text)
                stage = wire + cell_delay
                print(f"{length:8.0f} {edge:>5} {stage:9.3f} {stage / length * 1000:7.3f} {slew:9.3f}")


# controller and tree stages

def instance(cell, name, clock, output):
    if cell == "sdlclkp_4":
        return f"  sky130_fd_sc_hd__sdlclkp_4 {name} (.CLK({clock}), .GATE(one), .SCE(zero), .GCLK({output}));\n"
    if cell.startswith("clkinv") or cell.startswith("inv"):
        return f"  sky130_fd_sc_hd__{cell} {name} (.A({clock}), .Y({output}));\n"
    return f"  sky130_fd_sc_hd__{cell} {name} (.A({clock}), .X({output}));\n"


def tree(arguments):
    # each stage is cell:wire_um:copies, the copies being how many of this cell
    # the previous stage drives; the extra copies are dummy loads
    stages = [(cell, float(wire), int(copies)) for cell, wire, copies in
              (stage.split(":") for stage in arguments.stages.split())]
    netlist = ["module tree (input clk, input one, input zero, input d, output q);\n",
               "  wire leg_out, switched, gated;\n"]
    loads = ["set_load 0.005 [get_nets switched]\n", "set_load 0.005 [get_nets gated]\n"]
    source = "clk"
    if arguments.leg and arguments.leg_segments:
        # a buffer at the pin and one after every further segment
        for index in range(arguments.leg_segments):
            output = f"leg{index}_out"
            netlist.append(f"  wire {output};\n")
            netlist.append(instance("clkbuf_16", f"leg{index}", source, output))
            wire = arguments.leg / arguments.leg_segments
            loads.append(f"set_load {wire * arguments.wire_cap / 1000:.4f} [get_nets {output}]\n")
            source = output
    elif arguments.leg:
        netlist.append(instance("clkbuf_16", "leg", "clk", "leg_out"))
        loads.append(f"set_load {arguments.leg * arguments.wire_cap / 1000:.4f} [get_nets leg_out]\n")
        source = "leg_out"
    netlist.append(f"  sky130_fd_sc_hd__{arguments.switch} switch_cell (.A1({source}), .A2(one), .B1(zero), .B2(zero), .X(switched));\n")
    netlist.append(instance("sdlclkp_4", "gate", "switched", "gated"))
    net = "gated"
    for index, (cell, wire, copies) in enumerate(stages):
        output = f"n{index}"
        netlist.append(f"  wire {output};\n")
        netlist.append(instance(cell, f"s{index}", net, output))
        for copy in range(copies - 1):
            netlist.append(f"  wire d{index}_{copy};\n")
            netlist.append(instance(cell, f"s{index}_copy{copy}", net, f"d{index}_{copy}"))
        last = index == len(stages) - 1
        capacitance = arguments.leaf_wire * arguments.leaf_cap if last else wire * arguments.wire_cap
        loads.append(f"set_load {capacitance / 1000:.4f} [get_nets {output}]\n")
        net = output
    netlist.append("  wire q0;\n")
    netlist.append(f"  sky130_fd_sc_hd__sdfxtp_1 f0 (.CLK({net}), .D(d), .SCD(zero), .SCE(zero), .Q(q0));\n")
    netlist.append(f"  sky130_fd_sc_hd__sdfxtp_1 f1 (.CLK({net}), .D(q0), .SCD(zero), .SCE(zero), .Q(q));\n")
    for sink in range(arguments.sinks - 2):
        netlist.append(f"  wire q{sink + 1}_;\n")
        netlist.append(f"  sky130_fd_sc_hd__sdfxtp_1 fx{sink} (.CLK({net}), .D(d), .SCD(zero), .SCE(zero), .Q(q{sink + 1}_));\n")
    netlist.append("endmodule\n")

    with tempfile.TemporaryDirectory() as directory:
        with open(os.path.join(directory, "tree.v"), "w") as file:
            file.writelines(netlist)
        with open(os.path.join(directory, "loads.tcl"), "w") as file:
            file.writelines(loads)
        for corner in ("ss", "tt"):
            text = run_sta(directory, corner, f"""read_verilog tree.v
link_design tree
source loads.tcl
create_clock -name clk -period 12.019 [get_ports clk]
set_input_transition {arguments.input_slew} [get_ports clk]
set_case_analysis 1 [get_ports one]
set_case_analysis 0 [get_ports zero]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_propagated_clock [all_clocks]
report_checks -to [get_pins f1/D] -format full_clock_expanded -fields {{slew cap input_pins}} -digits 3
""")
            cells = []
            for line in report_lines(text):
                match = re.match(r"\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+[\^v]\s+(\S+)/(X|Y|GCLK)\s", line)
                if match:
                    cells.append(f"{match.group(5)} {float(match.group(3)):.3f} ({float(match.group(2)):.3f})")
                match = re.match(r"\s*([\d.]+)\s+[\d.]+\s+([\d.]+)\s+\^\s+f0/CLK\s", line)
                if match:
                    sink = f"sink {float(match.group(2)):.3f} ns, slew {float(match.group(1)):.3f} ns"
            print(f"{corner}: " + "  ".join(cells) + f"  | {sink}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
leg_parser = commands.add_parser("leg")
leg_parser.add_argument("--resistance", type=float, default=0.1567)
leg_parser.add_argument("--capacitance", type=float, default=0.215)
leg_parser.add_argument("--lengths", type=float, nargs="+",
                        default=[200, 400, 600, 800, 1000, 1200, 1600, 2000, 2400, 3200, 4000])
tree_parser = commands.add_parser("tree")
tree_parser.add_argument("--switch", default="a22o_2")
tree_parser.add_argument("--leg", type=float, default=0.0)
tree_parser.add_argument("--leg-segments", type=int, default=0)
tree_parser.add_argument("--stages", required=True)
tree_parser.add_argument("--sinks", type=int, default=24)
tree_parser.add_argument("--leaf-wire", type=float, default=260.0)
tree_parser.add_argument("--wire-cap", type=float, default=0.20)
tree_parser.add_argument("--leaf-cap", type=float, default=0.16)
tree_parser.add_argument("--input-slew", type=float, default=0.07)
arguments = parser.parse_args()
{"leg": leg, "tree": tree}[arguments.command](arguments)
