# Karst-DLY GDS merge

import re
import sys
import pya

# Paths come in as -rd variables: def_file, out_file, map_file, lef_files and gds_files (space separated)
lef_list = lef_files.split()
gds_list = gds_files.split()

# Read each library's GDS, so that every cell and SRAM is drawn from the kit's own layout
libraries = []
for path in gds_list:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    print(f"gds: read {library.cells()} cells from {path}")

# Read the routed DEF with absolute LEF paths. The vias of the DEF are built from the technology LEF, so
# a LEF that is not found would leave them empty with only a warning.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_list
config.read_lef_with_def = False
config.macro_layouts = libraries
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: top cell {top.name}, {layout.cells()} cells")

# Fail on any instance whose cell has no drawn layout
abstract = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty():
        abstract.append(cell.name)
if abstract:
    print(f"gds: FAIL {len(abstract)} cells have no layout: {' '.join(sorted(abstract)[:10])}")
    sys.exit(1)

# Check that every via the routed nets name was built. A via of the technology LEF that is not found is
# left out with only a warning, while the cells' own vias still show, so counting shapes would not tell.
used = set()
in_nets = False
with open(def_file) as text:
    for line in text:
        if line.startswith("NETS") or line.startswith("SPECIALNETS"):
            in_nets = True
        elif line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
            in_nets = False
        elif in_nets:
            used.update(re.findall(r"\)\s+([A-Za-z]\w*)(?=\s|$)", line))
used -= {"NEW", "RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE"}
missing = sorted(name for name in used
                 if not layout.has_cell("VIA_" + name) or layout.cell("VIA_" + name).is_empty())
print(f"gds: {len(used)} via kinds in the routed nets, {len(missing)} not built")
if missing:
    print(f"gds: FAIL vias lost in the merge: {' '.join(missing[:10])}")
    sys.exit(1)

layout.write(out_file)
print(f"gds: wrote {out_file}")
