# Scales a layout picture of the flow (reports/6_final_layout.png) to a width
# for runs/; the committed pictures in runs/ are written by it.
# usage: SRC=in.png DST=out.png W=360 QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/scale_picture.py
import os
import sys
import pya


def fail(message):
    # klayout -r turns SystemExit into a zero exit status, so the script
    # prints and leaves with os._exit
    print("scale_picture: " + message, file=sys.stderr)
    sys.stderr.flush()
    os._exit(1)


image = pya.QImage(os.environ["SRC"])
if image.isNull():
    fail("cannot read " + os.environ["SRC"])
scaled = image.scaledToWidth(int(os.environ["W"]), pya.Qt.SmoothTransformation)
if not scaled.save(os.environ["DST"]):
    fail("cannot write " + os.environ["DST"])
