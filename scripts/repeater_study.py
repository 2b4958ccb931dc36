#!/usr/bin/env python3
"""Delay of a repeated clock line in the kit's SLVT buffers, per stage and per 100 um.

Usage: scripts/repeater_study.py [corner ...]   (SS, TT, FF; default SS)
Prints the table of "Trunk budget" in doc/physical.rst. Needs openroad and FLOW_HOME.
"""
import os
import subprocess
import sys
import tempfile

PLATFORM = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"

# Resistance (ohm/um) and capacitance (fF/um). M5 and M6 are the platform's
# setRC.tcl; a wide wire scales the resistance by its width, and its
# capacitance is an estimate (see the document).
WIRES = {
    "M5": (19.30, 0.1716),
    "M6": (11.86, 0.1761),
    "M4 wide": (4.06, 0.21),
    "M6 wide": (2.37, 0.20),
}
CELLS = ["BUFx12f", "BUFx16f", "BUFx24"]
LENGTHS = [50, 75, 100, 150, 200, 300]
STAGES = 6
PIECES = 20


def stage_delay(cell, length, resistance, capacitance, corner, folder):
    nets = ["in"] + [f"n{index}" for index in range(1, STAGES + 1)]
    with open(f"{folder}/chain.v", "w") as out:
        out.write("module chain(in, out);\ninput in;\noutput out;\n")
        out.write("wire " + ", ".join(nets[1:]) + ";\n")
        for index in range(STAGES):
            out.write(f"{cell}_ASAP7_75t_SL b{index} (.A({nets[index]}), .Y({nets[index + 1]}));\n")
        out.write(f"assign out = {nets[-1]};\nendmodule\n")

    # Each wire between two buffers as a ladder of PIECES segments
    piece_r = resistance * length / PIECES
    piece_c = capacitance * length / PIECES
    with open(f"{folder}/chain.spef", "w") as out:
        out.write('*SPEF "IEEE 1481-1998"\n*DESIGN "chain"\n*DATE ""\n*VENDOR ""\n*PROGRAM ""\n*VERSION ""\n')
        out.write('*DESIGN_FLOW ""\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n')
        out.write("*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n")
        for index in range(1, STAGES):
            net = f"n{index}"
            out.write(f"*D_NET {net} {capacitance * length:.4f}\n*CONN\n*I b{index - 1}:Y O\n*I b{index}:A I\n*CAP\n")
            for piece in range(1, PIECES + 1):
                out.write(f"{piece} {net}:{piece} {piece_c:.5f}\n")
            out.write("*RES\n")
            node = f"b{index - 1}:Y"
            for piece in range(1, PIECES + 1):
                out.write(f"{piece} {node} {net}:{piece} {piece_r:.5f}\n")
                node = f"{net}:{piece}"
            out.write(f"{PIECES + 1} {node} b{index}:A 0.001\n*END\n\n")

    library = f"{PLATFORM}/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_{corner}_nldm_220122.lib.gz"
    with open(f"{folder}/run.tcl", "w") as out:
        out.write(f"""read_liberty {library}
read_lef {PLATFORM}/lef/asap7_tech_1x_201209.lef
read_lef {PLATFORM}/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_verilog {folder}/chain.v
link_design chain
create_clock -name clock -period 10 [get_ports in]
set_input_transition 20 [get_ports in]
read_spef {folder}/chain.spef
set_propagated_clock [all_clocks]
report_checks -unconstrained -to [get_ports out] > /dev/null
foreach index {{2 4}} {{
  puts "ARRIVAL $index [get_property [get_pins b$index/A] arrival_max_rise] [get_property [get_pins b$index/A] slew_max_rise]"
}}
""")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", f"{folder}/run.tcl"],
                            capture_output=True, text=True)
    lines = [line.split() for line in result.stdout.splitlines() if line.startswith("ARRIVAL")]
    if len(lines) != 2:
        sys.exit(f"no arrivals for {cell} {length} um {corner}:\n{result.stdout}{result.stderr}")
    # Stages 2 to 4 see the line's own slew
    return (float(lines[1][2]) - float(lines[0][2])) / 2, float(lines[1][3])


def main():
    corners = sys.argv[1:] or ["SS"]
    with tempfile.TemporaryDirectory() as folder:
        for corner in corners:
            print(f"{corner}: stage delay in ps (ps per 100 um, slew at the next input in ps), by buffer spacing")
            for wire, (resistance, capacitance) in WIRES.items():
                for cell in CELLS:
                    cells = []
                    for length in LENGTHS:
                        delay, slew = stage_delay(cell, length, resistance, capacitance, corner, folder)
                        cells.append(f"{length:3d} um {delay:5.1f} ({100 * delay / length:4.1f}, {slew:3.0f})")
                    print(f"  {wire:8s} {cell:8s} " + "  ".join(cells))


if __name__ == "__main__":
    main()
