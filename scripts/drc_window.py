import os
import subprocess
import sys
import klayout.db as db
import klayout.rdb as rdb

# $PYTHON_EXE scripts/drc_window.py GDS TOP RULE X1,Y1,X2,Y2 [...] (um)
#
# Runs the kit's full rule deck on a window of the streamed layout around each box, with every level and
# macro drawn in full, and fails where the rule marks anything that touches the box.

margin = 5.0
touch = 0.05
out = os.path.abspath(os.environ.get("DRC_WINDOW_OUT", "build/scripts/drc_window"))
deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc")


def fail(message):
    print("drc_window: " + message)
    print("drc_window FAIL")
    sys.exit(1)


if len(sys.argv) < 5:
    fail("usage: drc_window.py GDS TOP RULE X1,Y1,X2,Y2 ...")
gds, top_name, rule = sys.argv[1:4]
boxes = []
for text in sys.argv[4:]:
    try:
        boxes.append(db.DBox(*[float(value) for value in text.split(",")]))
    except (TypeError, ValueError):
        fail("cannot read box '%s'" % text)
for path in (gds, deck):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
os.makedirs(out, exist_ok=True)

layout = db.Layout()
layout.read(gds)
top = layout.cell(top_name)
if top is None:
    fail("%s has no cell %s" % (gds, top_name))

failures = 0
for number, box in enumerate(boxes):
    window = box.enlarged(margin, margin)
    clip = layout.cell(layout.clip(top.cell_index(), window))
    shapes = sum(1 for layer in layout.layer_indexes() for _ in clip.begin_shapes_rec(layer))
    if shapes == 0:
        fail("window %d at %s holds no shapes" % (number, box))

    # window as a layout of its own
    clip_gds = os.path.join(out, "window_%d.gds" % number)
    report = os.path.join(out, "window_%d.lyrdb" % number)
    log = os.path.join(out, "window_%d.log" % number)
    options = db.SaveLayoutOptions()
    options.select_cell(clip.cell_index())
    layout.write(clip_gds, options)
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + clip_gds, "-rd", "topcell=" + clip.name,
               "-rd", "report=" + report, "-rd", "run_mode=flat", "-rd", "threads=1", "-rd", "log=" + log + ".deck"]
    with open(log, "w") as channel:
        result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0 or not os.path.isfile(report):
        fail("the deck did not finish on window %d, see %s" % (number, log))

    database = rdb.ReportDatabase("")
    database.load(report)
    category = database.category_by_path("'%s'" % rule) or database.category_by_path(rule)
    if category is None:
        fail("the report of window %d has no rule %s" % (number, rule))

    # markers of the rule that touch the box, and of every rule anywhere in the window
    found = 0
    others = 0
    for item in database.each_item():
        markers = [value.polygon().bbox() if value.is_polygon() else value.box()
                   for value in item.each_value() if value.is_polygon() or value.is_box()]
        if item.category_id() == category.rdb_id():
            if any(marker.overlaps(box.enlarged(touch, touch)) for marker in markers):
                found += 1
        others += 1
    print("drc_window: window %d, %s, %d shapes: %d %s markers at the box, %d markers of any rule in the window"
          % (number, box, shapes, found, rule, others))
    if found:
        failures += 1

if failures:
    fail("%d of %d boxes have %s markers" % (failures, len(boxes), rule))
print("drc_window PASS")
