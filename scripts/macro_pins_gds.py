"""Write a GDS whose cells hold the pin shapes of memory macros' LEF.

The kit's RAM and register-file macros have a LEF abstract and no layout.
This writes, for each MACRO of the LEF files given, a cell of that name
holding the RECTs of every PIN's PORT on the layer's drawing datatype of the
platform's layer map (M1 to M9 only); obstructions are left out. The file
takes the database unit of CELLS.gds (the kit's cell layouts), since
KLayout's def2stream gives the merged GDS the unit of the last file that it
reads. Run with KLayout's Python (the klayout module):

    $PYTHON_EXE scripts/macro_pins_gds.py OUT.gds CELLS.gds A.lef [B.lef ...]

Any LEF statement inside a PORT other than LAYER, RECT and END, or a layer
outside M1 to M9, stops the script with an error.

The flow does not use it. It made the GDS of the trial on the M4.W.3 tool
row (top sign-off record, "M4.W.3 with the memories' LEF pins in the GDS"),
where the partitions' GDS were streamed again with these cells in place of
the empty ones.
"""

import re
import sys

import klayout.db as db

# Drawing layers of the platform's asap7.lyt layer map.
LAYERS = {f"M{n}": (gds, 0) for n, gds in
          zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}


def parse_lef(path):
    """Return {macro: (size, [(layer, (x1, y1, x2, y2)), ...])}."""
    macros = {}
    macro = None
    in_port = False
    in_properties = False
    layer = None
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        where = f"{path}:{number}"
        if words[0] == "PROPERTYDEFINITIONS":
            in_properties = True
        elif in_properties:
            in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
        elif words[0] == "MACRO":
            macro = words[1]
            macros[macro] = (None, [])
        elif macro and words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
            macros[macro] = (size, macros[macro][1])
        elif macro and words[0] == "PORT":
            in_port, layer = True, None
        elif in_port:
            if words[0] == "LAYER":
                layer = words[1]
                if layer not in LAYERS:
                    raise SystemExit(f"macro_pins_gds: {where}: layer {layer} is not M1 to M9")
            elif words[0] == "RECT":
                if layer is None:
                    raise SystemExit(f"macro_pins_gds: {where}: RECT before LAYER")
                numbers = [w for w in words[1:] if w != ";"]
                if len(numbers) != 4:
                    raise SystemExit(f"macro_pins_gds: {where}: unparsed RECT: {line}")
                macros[macro][1].append((layer, tuple(float(v) for v in numbers)))
            elif words[0] == "END":
                in_port = False
            else:
                raise SystemExit(f"macro_pins_gds: {where}: unparsed PORT line: {line}")
        elif macro and words[:2] == ["END", macro]:
            macro = None
    return macros


def main(argv):
    if len(argv) < 4:
        raise SystemExit(__doc__)
    out, cells, lefs = argv[1], argv[2], argv[3:]
    reference = db.Layout()
    reference.read(cells)
    layout = db.Layout()
    layout.dbu = reference.dbu
    for lef in lefs:
        for name, (size, rects) in parse_lef(lef).items():
            if size is None or not rects:
                raise SystemExit(f"macro_pins_gds: {lef}: macro {name} has no SIZE or no pin shape")
            cell = layout.create_cell(name)
            for layer, (x1, y1, x2, y2) in rects:
                index = layout.layer(*LAYERS[layer])
                cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))
            print(f"macro_pins_gds: {name}: {len(rects)} pin shapes")
    layout.write(out)


if __name__ == "__main__":
    main(sys.argv)
