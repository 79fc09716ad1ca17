#!/usr/bin/env python3
"""Writes the small placed designs on which the floorplan and scan check is seen to pass and to fail."""

from pathlib import Path

HERE = Path(__file__).resolve().parent
UNITS = 1000
ROW = 0.27
SITE = 0.054


def um(value):
    return int(round(value * UNITS))


class Layout:
    def __init__(self, name, die, margin=1.0, halo=2.0):
        self.name, self.die, self.margin, self.halo = name, die, margin, halo
        self.components, self.pins, self.nets, self.special = [], [], {}, []
        self.keepouts = []

    def row_y(self, row):
        return self.margin + row * ROW

    def macro(self, name, master, x, y, size, orient="N"):
        """A macro, with the rows cut around it by the halo."""
        self.cell(name, master, x, y, orient)
        width, height = size
        self.keepouts.append((x - self.halo, y - self.halo, x + width + self.halo, y + height + self.halo))

    def cell(self, name, master, x, y, orient="N", halo=None):
        self.components.append((name, master, x, y, orient, halo))

    def pin(self, name, direction, x, y, layer="M4"):
        self.pins.append((name, direction, x, y, layer))
        self.connect(name, "PIN", name)

    def connect(self, net, owner, pin):
        self.nets.setdefault(net, []).append((owner, pin))

    def text(self):
        width, height = self.die
        core = (self.margin, self.margin, width - self.margin, height - self.margin)
        rows = int((core[3] - core[1]) / ROW)
        sites = int((core[2] - core[0]) / SITE)
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.name} ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {um(width)} {um(height)} ) ;"]
        for row in range(rows):
            orient = "FS" if row % 2 else "N"
            bottom, starts = core[1] + row * ROW, [core[0]]
            ends = []
            for x1, y1, x2, y2 in sorted(self.keepouts):
                if y1 < bottom + ROW and y2 > bottom:
                    ends.append(x1)
                    starts.append(x2)
            ends.append(core[0] + sites * SITE)
            for part, (start, end) in enumerate(zip(starts, ends)):
                count = int((end - start) / SITE)
                if count > 0:
                    lines.append(f"ROW ROW_{row}_{part} asap7sc7p5t {um(start)} {um(bottom)} {orient} DO {count} BY 1 STEP {um(SITE)} 0 ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, master, x, y, orient, halo in self.components:
            extra = f" + HALO {' '.join(str(um(h)) for h in halo)}" if halo else ""
            lines.append(f"- {name} {master} + PLACED ( {um(x)} {um(y)} ) {orient}{extra} ;")
        lines += ["END COMPONENTS", f"PINS {len(self.pins)} ;"]
        for name, direction, x, y, layer in self.pins:
            lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + PORT + LAYER {layer} "
                         f"( -12 -12 ) ( 12 12 ) + PLACED ( {um(x)} {um(y)} ) N ;")
        lines += ["END PINS", f"SPECIALNETS {len(self.special)} ;"]
        for net, layer in self.special:
            lines.append(f"- {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'} + ROUTED {layer} 544 "
                         f"( {um(core[0])} {um(core[1])} ) ( {um(core[2])} * ) ;")
        lines += ["END SPECIALNETS", f"NETS {len(self.nets)} ;"]
        for net, ends in self.nets.items():
            lines.append(f"- {net} " + " ".join(f"( {owner} {pin} )" for owner, pin in ends) + " ;")
        lines += ["END NETS", "END DESIGN", ""]
        return "\n".join(lines)


def partition(lockup=True, regfile_orient="FN", pin_east=None, crowd=False, loose=False, die=(20.5, 30.5), repaired=False):
    """A partition in small: one register file on the west edge, two chains and the logic around them."""
    layout = Layout("rbp_port", die)
    width, height = die
    right = width - 1.0
    layout.macro("u_buffer/u_macro", "fakeregfile_64x64", 1.0, 1.2, (8.36, 28.0), regfile_orient)

    pins = [("rx_clk", "INPUT", "west"), ("rx_flit_valid", "INPUT", "west"), ("rx_credit", "OUTPUT", "west"),
            ("core_clk", "INPUT", "east"), ("line_valid", "OUTPUT", "east"), ("alloc_req_valid", "OUTPUT", "east"),
            ("ring_clk", "INPUT", "south"), ("ring_in_valid", "INPUT", "south"), ("ring_out_valid", "OUTPUT", "north"),
            ("scan_en", "INPUT", "south"), ("test_mode", "INPUT", "south"),
            ("scan_in[0]", "INPUT", "south"), ("scan_in[1]", "INPUT", "south"),
            ("scan_out[0]", "OUTPUT", "north"), ("scan_out[1]", "OUTPUT", "north")]
    places = {"west": lambda i: (0.0, 5.0 + 2 * i), "east": lambda i: (width, 5.0 + 2 * i),
              "south": lambda i: (12.0 + 0.5 * i, 0.0), "north": lambda i: (12.0 + 0.5 * i, height)}
    for index, (name, direction, side) in enumerate(pins):
        if name == pin_east:
            side = "east"
        layout.pin(name, direction, *places[side](index))

    x0 = 13.5
    slots = [(x0 + 1.5 * (i % 4), layout.row_y(2 * (i // 4) + 1)) for i in range(400)]
    slot = iter(slots)

    # core chain: an ICG and two scan flops
    layout.cell("u_gate/u_cell", "ICGx1_ASAP7_75t_R", *next(slot))
    layout.connect("core_clk", "u_gate/u_cell", "CLK")
    layout.connect("gated_clk", "u_gate/u_cell", "GCLK")
    layout.cell("core_a", "SDFHx1_ASAP7_75t_R", *next(slot))
    layout.cell("core_b", "SDFHx1_ASAP7_75t_R", *next(slot))
    layout.connect("gated_clk", "core_a", "CLK")
    layout.connect("core_clk", "core_b", "CLK")
    layout.connect("scan_in[0]", "core_a", "SI")
    layout.cell("hold0", "BUFx2_ASAP7_75t_R", *next(slot))
    layout.connect("core_a_qn", "core_a", "QN")
    layout.connect("core_a_qn", "hold0", "A")
    layout.connect("core_a_si", "hold0", "Y")
    layout.connect("core_a_si", "core_b", "SI")
    layout.connect("scan_out[0]", "core_b", "QN")

    # rx then ring chain, with a lockup latch where it changes tree
    for name, clock in (("rx_a", "rx_clk"), ("rx_b", "rx_clk"), ("ring_a", "ring_clk")):
        layout.cell(name, "SDFHx1_ASAP7_75t_R", *next(slot))
        layout.connect(clock, name, "CLK")
    layout.connect("scan_in[1]", "rx_a", "SI")
    layout.connect("rx_a_qn", "rx_a", "QN")
    layout.connect("rx_a_qn", "rx_b", "SI")
    layout.connect("rx_b_qn", "rx_b", "QN")
    if lockup:
        layout.cell("lockup_0", "DLLx1_ASAP7_75t_R", *next(slot))
        layout.connect("rx_clk", "lockup_0", "CLK")
        layout.connect("rx_b_qn", "lockup_0", "D")
        layout.connect("lockup_q", "lockup_0", "Q")
        layout.connect("lockup_q", "ring_a", "SI")
    else:
        layout.connect("rx_b_qn", "ring_a", "SI")
    layout.connect("scan_out[1]", "ring_a", "QN")
    for name in ("core_a", "core_b", "rx_a", "rx_b", "ring_a"):
        layout.connect("scan_en", name, "SE")
    layout.connect("test_mode", "u_gate/u_cell", "SE")

    # an unscanned synchroniser stage
    layout.cell("sync_0", "DFFHQNx1_ASAP7_75t_R", *next(slot))
    layout.connect("core_clk", "sync_0", "CLK")
    layout.connect("rx_b_qn", "sync_0", "D")

    if loose:
        layout.cell("core_c", "SDFHx1_ASAP7_75t_R", *next(slot))
        layout.connect("core_clk", "core_c", "CLK")

    # logic on the register file's pins
    # repaired: the reads all buffered for hold, in SLVT cells
    for bit in range(100):
        name = f"hold{bit + 1}" if repaired else f"read_{bit}"
        layout.cell(name, "BUFx12f_ASAP7_75t_SL" if repaired else "BUFx12f_ASAP7_75t_R", *next(slot))
        layout.connect(f"read_data_{bit}", "u_buffer/u_macro", f"rdata_out[{bit % 64}]")
        layout.connect(f"read_data_{bit}", name, "A")
    if crowd:
        layout.cell("crowded", "BUFx2_ASAP7_75t_R", 10.0, layout.row_y(33))
    assert max(x for _, _, x, _, _, _ in layout.components) < right
    layout.special = [("VDD", "M6"), ("VSS", "M6")]
    return layout


def top(gap=10.0, strips=(1.0, 1.0, 1.0, 1.0)):
    """A top in small: four partitions stacked on the west edge, and one chain of its own on each of 8 to 11."""
    layout = Layout("rbp_top", (120.0, 175.0))
    bottom = 2.0
    for n in range(4):
        y = bottom + n * (30.0 + gap)
        layout.macro(f"u_port{n}", "rbp_port", strips[n], y, (40.0, 30.0))
        layout.pin(f"rx_clk{n}", "INPUT", 0.0, y + 5.0)
        layout.pin(f"rx{n}_flit_valid", "INPUT", 0.0, y + 6.0)
        for chain in (0, 1):
            outer = 2 * n + chain
            layout.connect(f"scan_in[{outer}]", f"u_port{n}", f"scan_in[{chain}]")
            layout.connect(f"scan_out[{outer}]", f"u_port{n}", f"scan_out[{chain}]")
    for index, name in enumerate(["core_clk", "ring_clk", "scan_en", "test_mode"] + [f"scan_in[{k}]" for k in range(12)]):
        layout.pin(name, "INPUT", 40.0 + 2.0 * index, 0.0)
    for index in range(12):
        layout.pin(f"scan_out[{index}]", "OUTPUT", 40.0 + 2.0 * index + 1.0, 0.0)
    layout.pin("mesh_wr_valid", "OUTPUT", 120.0, 50.0)
    for chain in range(8, 12):
        name = f"top_{chain}"
        layout.cell(name, "SDFHx1_ASAP7_75t_R", 60.0, layout.row_y(2 * chain))
        layout.connect("ring_clk" if chain == 11 else "core_clk", name, "CLK")
        layout.connect(f"scan_in[{chain}]", name, "SI")
        layout.connect(f"scan_out[{chain}]", name, "QN")
    layout.macro("u_staging/u_bank0/u_macro", "fakeram7_64x256", 80.0, 20.0, (33.25, 46.8))
    for bit in range(8):
        name = f"merge_{bit}"
        layout.cell(name, "BUFx2_ASAP7_75t_R", 70.0, layout.row_y(80 + 2 * bit))
        layout.connect(f"write_data_{bit}", name, "Y")
        layout.connect(f"write_data_{bit}", "u_staging/u_bank0/u_macro", f"wd_in[{bit}]")
    layout.special = [("VDD", "M7"), ("VSS", "M7")]
    return layout


CASES = {
    "port_good.def": partition(),
    "port_bad_pin_side.def": partition(pin_east="rx_flit_valid"),
    "port_bad_lockup.def": partition(lockup=False),
    "port_bad_orientation.def": partition(regfile_orient="N"),
    "port_bad_keepout.def": partition(crowd=True),
    "port_bad_loose_flop.def": partition(loose=True),
    "port_bad_utilisation.def": partition(die=(28.5, 42.5)),
    "port_bad_cell_share.def": partition(repaired=True),
    "top_good.def": top(),
    "top_bad_channel.def": top(gap=15.0),
    "top_bad_strip.def": top(strips=(1.0, 1.0, 14.0, 1.0)),
}

if __name__ == "__main__":
    for name, layout in CASES.items():
        (HERE / name).write_text(layout.text())
        print(f"wrote {name}")
