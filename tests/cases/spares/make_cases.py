#!/usr/bin/env python3
# Generates the layouts and the plan in this folder: python3 -B tests/cases/spares/make_cases.py
import os

FOLDER = os.path.dirname(os.path.abspath(__file__))
UNITS = 1000
ROW = 270

# Ordinary cells: name, master, column in sites, row
CELLS = [
    ("clkbuf_0_clk", "BUFx4f_ASAP7_75t_R", 60, 1),
    ("u_gate.u_icg", "ICGx1_ASAP7_75t_R", 100, 7),
    ("u_tags.line\\[3\\]$_SDFF_PP0_", "SDFHx1_ASAP7_75t_R", 10, 0),
    ("u_tags.line\\[4\\]$_SDFF_PP0_", "SDFHx1_ASAP7_75t_R", 110, 2),
    ("u_count.bit$_SDFF_PP0_", "SDFHx1_ASAP7_75t_R", 120, 8),
    ("_101_", "NAND2x1_ASAP7_75t_R", 40, 3),
    ("_102_", "INVx1_ASAP7_75t_R", 140, 6),
    ("_103_", "AND2x2_ASAP7_75t_R", 20, 9),
    ("TAP_0", "TAPCELL_ASAP7_75t_R", 0, 0),
    ("FILLER_3_2", "DECAPx1_ASAP7_75t_R", 2, 3),
]

# Spare rows: row letter, DEF row, orientation, cells as (name, kind, master, inputs)
SPARE_ROWS = [
    ("a", 4, "N", [
        ("spare_c00_a_inverter_1", "inverter", "INVx2_ASAP7_75t_L", ["A"]),
        ("spare_c00_a_nand2_1", "nand2", "NAND2x1_ASAP7_75t_L", ["A", "B"]),
        ("spare_c00_a_nor2_1", "nor2", "NOR2x1_ASAP7_75t_L", ["A", "B"]),
        ("spare_c00_a_tie", "tie", "TIELOx1_ASAP7_75t_R", []),
        ("spare_c00_a_nor3_1", "nor3", "NOR3x1_ASAP7_75t_L", ["A", "B", "C"]),
        ("spare_c00_a_and3_1", "and3", "AND3x1_ASAP7_75t_L", ["A", "B", "C"]),
        ("spare_c00_a_flop", "flop", "SDFHx1_ASAP7_75t_R", ["CLK", "D", "SE", "SI"]),
    ]),
    ("b", 5, "FS", [
        ("spare_c00_b_or2_1", "or2", "OR2x2_ASAP7_75t_L", ["A", "B"]),
        ("spare_c00_b_or4_1", "or4", "OR4x1_ASAP7_75t_L", ["A", "B", "C", "D"]),
        ("spare_c00_b_or5_1", "or5", "OR5x1_ASAP7_75t_L", ["A", "B", "C", "D", "E"]),
        ("spare_c00_b_tie", "tie", "TIELOx1_ASAP7_75t_R", []),
        ("spare_c00_b_majority_1", "majority", "MAJx2_ASAP7_75t_L", ["A", "B", "C"]),
        ("spare_c00_b_ao22_1", "ao22", "AO22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"]),
        ("spare_c00_b_buffer_1", "buffer", "BUFx6f_ASAP7_75t_L", ["A"]),
    ]),
]
WIDTHS = {"INVx2_ASAP7_75t_L": 216, "NAND2x1_ASAP7_75t_L": 324, "NOR2x1_ASAP7_75t_L": 324,
          "TIELOx1_ASAP7_75t_R": 162, "NOR3x1_ASAP7_75t_L": 594, "AND3x1_ASAP7_75t_L": 324,
          "SDFHx1_ASAP7_75t_R": 1350, "OR2x2_ASAP7_75t_L": 324, "OR4x1_ASAP7_75t_L": 378, "OR5x1_ASAP7_75t_L": 432,
          "MAJx2_ASAP7_75t_L": 486, "AO22x1_ASAP7_75t_L": 486, "BUFx6f_ASAP7_75t_L": 540}
SPARE_START = 1080

# Ordinary nets: name, use, connections
NETS = [
    ("clk", "CLOCK", [("PIN", "clk"), ("clkbuf_0_clk", "A"), ("u_gate.u_icg", "CLK")]),
    ("clknet_0_clk", "CLOCK", [("clkbuf_0_clk", "Y"), ("u_tags.line\\[3\\]$_SDFF_PP0_", "CLK"),
                               ("u_tags.line\\[4\\]$_SDFF_PP0_", "CLK")]),
    ("u_gate.gclk", "CLOCK", [("u_gate.u_icg", "GCLK"), ("u_count.bit$_SDFF_PP0_", "CLK")]),
    ("scan_enable", "SIGNAL", [("PIN", "scan_enable"), ("u_gate.u_icg", "SE"),
                               ("u_tags.line\\[3\\]$_SDFF_PP0_", "SE"), ("u_tags.line\\[4\\]$_SDFF_PP0_", "SE"),
                               ("u_count.bit$_SDFF_PP0_", "SE")]),
    ("scan_in", "SIGNAL", [("PIN", "scan_in"), ("u_tags.line\\[3\\]$_SDFF_PP0_", "SI")]),
    ("u_tags.q\\[3\\]", "SIGNAL", [("u_tags.line\\[3\\]$_SDFF_PP0_", "QN"), ("u_tags.line\\[4\\]$_SDFF_PP0_", "SI"),
                                   ("_101_", "A")]),
    ("u_tags.q\\[4\\]", "SIGNAL", [("u_tags.line\\[4\\]$_SDFF_PP0_", "QN"), ("u_count.bit$_SDFF_PP0_", "SI"),
                                   ("_101_", "B"), ("_103_", "A")]),
    ("count_q", "SIGNAL", [("u_count.bit$_SDFF_PP0_", "QN"), ("_102_", "A"), ("PIN", "scan_out")]),
    ("_001_", "SIGNAL", [("_101_", "Y"), ("u_tags.line\\[3\\]$_SDFF_PP0_", "D"), ("_103_", "B")]),
    ("_002_", "SIGNAL", [("_102_", "Y"), ("u_count.bit$_SDFF_PP0_", "D")]),
    ("_003_", "SIGNAL", [("_103_", "Y"), ("u_tags.line\\[4\\]$_SDFF_PP0_", "D")]),
    ("enable", "SIGNAL", [("PIN", "enable"), ("u_gate.u_icg", "ENA")]),
]
PINS = [("clk", "INPUT"), ("scan_enable", "INPUT"), ("scan_in", "INPUT"), ("enable", "INPUT"), ("scan_out", "OUTPUT")]


def spare_cells():
    """Spare cells with their place: name, kind, master, x, y, orientation, tie, inputs."""
    cells = []
    for letter, row, orient, members in SPARE_ROWS:
        x = SPARE_START
        for name, kind, master, inputs in members:
            tie = "" if kind == "tie" else f"spare_c00_{letter}_tie"
            cells.append((name, kind, master, x, row * ROW, orient, tie, inputs))
            x += WIDTHS[master]
    return cells


def layout(cells, nets):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spares_case ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", "DIEAREA ( 0 0 ) ( 8640 2700 ) ;"]
    for row in range(10):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {row * ROW} {'N' if row % 2 == 0 else 'FS'} DO 160 BY 1 STEP 54 0 ;")

    # Component section
    lines.append(f"COMPONENTS {len(cells)} ;")
    for name, master, status, x, y, orient in cells:
        source = "USER" if status == "FIXED" else "DIST"
        lines.append(f"    - {name} {master} + SOURCE {source} + {status} ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")

    # Port section
    lines.append(f"PINS {len(PINS)} ;")
    for index, (name, direction) in enumerate(PINS):
        lines.append(f"    - {name} + NET {name if name != 'scan_out' else 'count_q'} + DIRECTION {direction} "
                     f"+ USE SIGNAL")
        lines.append(f"      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 {540 + index * 432} ) E ;")
    lines.append("END PINS")

    # Power nets
    lines.append("SPECIALNETS 2 ;")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.append(f"    - {name} ( * {name} ) + USE {use}")
        lines.append(f"      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 {0 if use == 'GROUND' else ROW} ) ( 8640 * ) ;")
    lines.append("END SPECIALNETS")

    # Nets, the longer ones with their connections over several lines, and some with a stub of routing to be read past
    lines.append(f"NETS {len(nets)} ;")
    for name, use, connections in nets:
        pins = [f"( {instance} {pin} )" for instance, pin in connections]
        head = f"    - {name} " + " ".join(pins[:3])
        for start in range(3, len(pins), 4):
            lines.append(head)
            head = "      " + " ".join(pins[start:start + 4])
        if use == "CLOCK" or name.startswith("_00"):
            lines.append(f"{head} + USE {use}")
            lines.append("      + ROUTED M2 ( 1089 1215 ) ( 2349 * )")
            lines.append("      NEW M1 ( 1089 1215 ) VIA12 ;")
        else:
            lines.append(f"{head} + USE {use} ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def case(spares, tie_net_change=None):
    cells = [(name, master, "PLACED", column * 54, row * ROW, "N" if row % 2 == 0 else "FS")
             for name, master, column, row in CELLS]
    cells += [(name, master, "FIXED", x, y, orient) for name, kind, master, x, y, orient, tie, inputs in spares]
    nets = [(name, use, list(connections)) for name, use, connections in NETS]
    for tie in (spare for spare in spares if spare[1] == "tie"):
        loads = [(name, pin) for name, kind, master, x, y, orient, tie_name, inputs in spares if tie_name == tie[0]
                 for pin in inputs]
        nets.append((f"{tie[0]}_net", "SIGNAL", [(tie[0], "L")] + loads))
    if tie_net_change:
        instance, pin, net = tie_net_change
        for name, use, connections in nets:
            if (instance, pin) in connections:
                connections.remove((instance, pin))
            if name == net:
                connections.append((instance, pin))
    return layout(cells, nets)


def write(name, text):
    with open(os.path.join(FOLDER, name), "w") as file:
        file.write(text)


def main():
    spares = spare_cells()
    with open(os.path.join(FOLDER, "plan.csv"), "w") as file:
        file.write("name,kind,master,cluster,x_um,y_um,orient,tie\n")
        for name, kind, master, x, y, orient, tie, inputs in spares:
            file.write(f"{name},{kind},{master},c00,{x / UNITS:.3f},{y / UNITS:.3f},{orient},{tie}\n")
    write("good.def", case(spares))

    # Bad cases
    write("missing.def", case([spare for spare in spares if spare[0] != "spare_c00_b_or4_1"]))
    write("moved.def", case([spare[:3] + (spare[3] + 54,) + spare[4:] if spare[0] == "spare_c00_a_nand2_1" else spare
                             for spare in spares]))
    write("untied.def", case(spares, tie_net_change=("spare_c00_b_ao22_1", "B2", "_001_")))
    write("resized.def", case([spare[:2] + ("INVx3_ASAP7_75t_L",) + spare[3:] if spare[0] == "spare_c00_a_inverter_1"
                               else spare for spare in spares]))


if __name__ == "__main__":
    main()
