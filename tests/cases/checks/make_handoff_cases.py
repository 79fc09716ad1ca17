#!/usr/bin/env python3
"""Writes the small hand-off folders on which the manifest check is seen to pass and to fail."""

import shutil
from pathlib import Path

HERE = Path(__file__).resolve().parent / "handoff"
LEVEL = "rbp_port"
GDS = bytes.fromhex("000600020258") + b"\x00" * 26


def lib(corner, delay):
    return (f'library ({LEVEL}_{corner}) {{\n  cell ("{LEVEL}") {{\n    pin ("core_clk") {{ direction : input; }}\n'
            f'    pin ("rx_ready") {{\n      timing () {{ related_pin : "core_clk"; cell_rise (scalar) '
            f'{{ values ("{delay}"); }} }}\n    }}\n  }}\n}}\n')


SDC = """current_design rbp_port
create_clock -name core_clk -period 888.8000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
set_output_delay 444.4000 -clock [get_clocks {core_clk}] -add_delay\\
    -reference_pin [get_pins {u_out_reg/CLK}] [get_ports {rx_ready}]
"""


def views():
    return {
        f"{LEVEL}.gds": GDS,
        f"{LEVEL}.lef": f"VERSION 5.8 ;\nMACRO {LEVEL}\n  CLASS BLOCK ;\n  SIZE 10 BY 10 ;\nEND {LEVEL}\nEND LIBRARY\n",
        f"{LEVEL}_slow.lib": lib("slow", 90),
        f"{LEVEL}_typical.lib": lib("typical", 60),
        f"{LEVEL}_fast.lib": lib("fast", 40),
        f"{LEVEL}.v": f"module {LEVEL} (core_clk, rx_ready);\n input core_clk;\n output rx_ready;\nendmodule\n",
        f"{LEVEL}.spef": f'*SPEF "IEEE 1481-1998"\n*DESIGN "{LEVEL}"\n',
        f"{LEVEL}_func_1125.sdc": SDC,
        f"{LEVEL}_func_1250.sdc": SDC.replace("888.8000", "800.0000").replace("444.4000", "400.0000"),
        f"{LEVEL}_shift_1125.sdc": SDC.replace("core_clk -period 888.8000", "core_clk -period 10000.0000"),
        f"{LEVEL}_shift_1250.sdc": SDC.replace("core_clk -period 888.8000", "core_clk -period 10000.0000"),
    }


def write(name, files):
    folder = HERE / name / LEVEL
    shutil.rmtree(HERE / name, ignore_errors=True)
    folder.mkdir(parents=True)
    for file, content in files.items():
        (folder / file).write_bytes(content if isinstance(content, bytes) else content.encode())


def main():
    write("good", views())

    files = views()
    del files[f"{LEVEL}_typical.lib"]
    write("missing_lib", files)

    files = views()
    files[f"{LEVEL}_fast.lib"] = files[f"{LEVEL}_slow.lib"].replace("_slow", "_fast")
    write("same_corners", files)

    files = views()
    files[f"{LEVEL}_func_1250.sdc"] = "source /opt/signoff/sdc.tcl\n" + files[f"{LEVEL}_func_1250.sdc"]
    write("source_in_sdc", files)

    files = views()
    files[f"{LEVEL}_shift_1125.sdc"] = files[f"{LEVEL}_shift_1125.sdc"].replace(
        "-reference_pin [get_pins {u_out_reg/CLK}]", "{*}[at_mean_arrival core_clk]")
    write("procedure_in_sdc", files)


if __name__ == "__main__":
    main()
