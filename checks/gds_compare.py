# Karst-DLY GDS layer comparison

import multiprocessing
import os
import re
import signal
import sys
import time
import xml.etree.ElementTree as xml
from concurrent import futures

import pya

# Allowed purposes of a layer named in the allowed list
ALLOWED_PURPOSES = ("drawing", "pin", "label", "text")

start = time.time()


def say(text):
    print(f"gds-compare: {text}", flush=True)


def finish(passed, figure, reason=""):
    say(f"{time.time() - start:.0f} s")
    print(f"{'PASS' if passed else 'FAIL'} gds-compare {figure} {reason}".rstrip(), flush=True)
    sys.exit(0 if passed else 1)


# Take the settings from klayout's -rd variables, or from NAME=VALUE arguments under Python
settings = {}
for argument in sys.argv[1:]:
    name, equals, value = argument.partition("=")
    if equals:
        settings[name] = value
for name in ("old", "new", "report", "allowed", "threads"):
    if name in globals():
        settings[name] = globals()[name]
for name in ("old", "new", "report"):
    if not settings.get(name):
        finish(False, "-", f"no {name} given")
allowed_layers = set(settings.get("allowed", "").split())
threads = int(settings.get("threads") or 1)
say(f"allowed layers: {' '.join(sorted(allowed_layers)) or 'none'}")

# Name each layer and datatype from the kit's layer properties
layer_file = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if not os.path.isfile(layer_file):
    finish(False, "-", f"no layer properties at {layer_file}")
layer_names = {}
for properties in xml.parse(layer_file).getroot().iter("properties"):
    source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source", ""))
    if source and properties.findtext("name"):
        layer_names.setdefault((int(source.group(1)), int(source.group(2))), properties.findtext("name").strip())
say(f"{len(layer_names)} layer names read from {layer_file}")


def layer_name(key):
    return layer_names.get(key, "unnamed")


def is_allowed(key):
    base, _, purpose = layer_name(key).partition(".")
    return base in allowed_layers and purpose in ALLOWED_PURPOSES


# Read both layouts
layouts = {}
for role in ("old", "new"):
    path = settings[role]
    if not os.path.isfile(path):
        finish(False, "-", f"{role} GDS {path} is missing")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        finish(False, "-", f"{role} GDS {path} is unreadable: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        finish(False, "-", f"{role} GDS {path} has {len(tops)} top cells")
    layouts[role] = layout
    outline = tops[0].dbbox()
    say(f"{role} {path}: top cell {tops[0].name}, {layout.cells()} cells, "
        f"outline {outline.width():.3f} x {outline.height():.3f} um at {outline.left:g} {outline.bottom:g}")
old, new = layouts["old"], layouts["new"]
old_top, new_top = old.top_cell(), new.top_cell()

# Compare the top cells and their outlines
if old_top.name != new_top.name:
    finish(False, "-", f"top cell {new_top.name} is not {old_top.name}")
if old.dbu != new.dbu:
    finish(False, "-", f"database unit {new.dbu} um is not {old.dbu} um")
if old_top.bbox() != new_top.bbox():
    finish(False, "-", f"outline {new_top.dbbox()} is not {old_top.dbbox()}")

# Make every layer of either file exist in both, so that a layer on one side only compares against nothing
keys = set()
for layout in (old, new):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
for key in keys:
    old.layer(*key)
    new.layer(*key)
say(f"{len(keys)} layers and datatypes to compare in {threads} processes")

# XOR each layer of the flattened top cells in deep mode, which compares the cells once each and the top-level
# wires flat. Texts carry no area, so each text is turned into a small square that holds its string, and the
# squares are compared on their strings too.
store = None
kept = None


def compare(key):
    global store, kept
    layer_start = time.time()
    old_index = old.layer(*key)
    new_index = new.layer(*key)

    # Keep one region of each layout for the life of the worker. The store drops its copy of a hierarchy
    # with the last region on it, and building that copy again costs half a minute.
    if store is None:
        store = pya.DeepShapeStore()
        kept = (pya.Region(old_top.begin_shapes_rec(old_index), store),
                pya.Region(new_top.begin_shapes_rec(new_index), store))
    old_region = pya.Region(old_top.begin_shapes_rec(old_index), store)
    new_region = pya.Region(new_top.begin_shapes_rec(new_index), store)
    difference = old_region ^ new_region

    same_string = pya.PropertyConstraint.SamePropertiesConstraint
    old_texts = pya.Texts(old_top.begin_shapes_rec(old_index), store).polygons(1, "string")
    new_texts = pya.Texts(new_top.begin_shapes_rec(new_index), store).polygons(1, "string")
    texts = old_texts.not_(new_texts, same_string).count() + new_texts.not_(old_texts, same_string).count()
    return key, difference.area() * old.dbu * old.dbu, difference.count(), texts, time.time() - layer_start


# Share the layers among worker processes with a deep store each. The layout library holds Python's lock
# through an operation, so threads in one process would take turns.
def start_worker():
    # Restore the default end on a terminate signal, which klayout catches without ending. A pool that stops
    # its workers after a fault would otherwise wait for them forever.
    signal.signal(signal.SIGTERM, signal.SIG_DFL)


changed = []
context = multiprocessing.get_context("fork")
try:
    with futures.ProcessPoolExecutor(threads, mp_context=context, initializer=start_worker) as pool:
        for done in futures.as_completed([pool.submit(compare, key) for key in sorted(keys)]):
            key, area, shapes, texts, seconds = done.result()
            name = f"{layer_name(key)} {key[0]}/{key[1]}"
            if shapes or texts:
                changed.append((key, area, shapes, texts))
                say(f"{name} differs: {area:.3f} um2 in {shapes} shapes, {texts} texts ({seconds:.1f} s)")
            else:
                say(f"{name} equal ({seconds:.1f} s)")
except Exception as error:
    finish(False, "-", f"comparison did not run: {str(error).splitlines()[0]}")
changed.sort()

# Write the report
refused = [change for change in changed if not is_allowed(change[0])]
os.makedirs(os.path.dirname(os.path.abspath(settings["report"])), exist_ok=True)
with open(settings["report"], "w") as report:
    report.write(f"old {settings['old']}\nnew {settings['new']}\ntop cell {old_top.name}\n")
    report.write(f"allowed {' '.join(sorted(allowed_layers))}\n\n")
    report.write(f"{'layer':<22} {'gds':>7} {'area um2':>14} {'shapes':>8} {'texts':>7}  allowed\n")
    for key, area, shapes, texts in changed:
        report.write(f"{layer_name(key):<22} {key[0]:>3}/{key[1]:<3} {area:>14.3f} {shapes:>8} {texts:>7}  "
                     f"{'yes' if is_allowed(key) else 'no'}\n")
    report.write(f"\n{len(changed)} of {len(keys)} layers differ, {len(refused)} outside the allowed list\n")
say(f"report written to {settings['report']}")

listed = ", ".join(f"{layer_name(key)} {key[0]}/{key[1]}" for key, _, _, _ in (refused or changed))
if refused:
    finish(False, len(refused), f"of {len(keys)} layers changed outside the allowed list: {listed}")
finish(True, len(changed), f"of {len(keys)} layers changed" + (f", all allowed: {listed}" if changed else ""))
