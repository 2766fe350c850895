import os

import klayout.db

design = os.environ["READBACK_DESIGN"]
gds = os.path.join(os.environ["HANDOFF_DIR"], design + ".gds")
report = open(os.environ["READBACK_OUT"], "w")


def fail(detail):
    report.write("FAIL GDS: %s\n" % detail)


def check():
    # The database's outline and pin names, from the layout step
    outline = None
    ports = set()
    if not os.path.exists(os.environ["READBACK_PORTS"]):
        fail("no outline and pins from the database's session")
        return
    with open(os.environ["READBACK_PORTS"]) as listing:
        for line in listing:
            words = line.split()
            if words[0] == "outline":
                outline = [float(word) for word in words[1:]]
            elif words[0] == "port":
                ports.add(words[1])
    if outline is None or not ports:
        fail("no outline or ports in %s" % os.environ["READBACK_PORTS"])
        return
    if not os.path.exists(gds):
        fail("%s is missing" % gds)
        return

    layout = klayout.db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        fail("top cells %s, expected %s alone" % (" ".join(tops), design))
        return
    top = layout.cell(design)

    # Nothing is drawn outside the die area, and the die boundary is drawn
    box = top.dbbox()
    drawn = [box.left, box.bottom, box.right, box.top]
    report.write("FIGURE gds_outline_um %.3f %.3f\n" % (box.width(), box.height()))
    if any(abs(a - b) > 0.0005 for a, b in zip(drawn, outline)):
        fail("outline %s against the database's %s um" % (drawn, outline))

    # Pin labels of the top cell
    labels = set()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each(klayout.db.Shapes.STexts):
            labels.add(shape.text.string)
    report.write("FIGURE gds_labels %d\n" % len(labels))
    for name in sorted(ports - labels):
        fail("no label for pin %s" % name)
    for name in sorted(labels - ports):
        fail("label %s is no pin of the database" % name)


try:
    check()
except Exception as error:
    fail("%s: %s" % (type(error).__name__, error))
report.write("END\n")
report.close()
