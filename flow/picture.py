# ==============================================================================
# picture.py  Small PNG picture of a placed level
# ==============================================================================

import os
import sys
import tempfile

from openroad import Design, Tech

source, target = sys.argv[1:3]
width_pixels = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# The viewer runs without a display
os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")
os.environ.setdefault("XDG_RUNTIME_DIR", tempfile.mkdtemp())

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

# Rails and straps hide the cells, so no metal or via is drawn: the picture
# shows the macros, the placed cells and, at the edges, the pins' own marks
hidden = [f"M{index}" for index in range(1, 10)] + [f"V{index}" for index in range(1, 9)]
options = " ".join(f'-display_option {{"Layers/{layer}" false}}' for layer in hidden)

microns_per_pixel = block.getDieArea().dx() / block.getDbUnitsPerMicron() / width_pixels
design.evalTclString(f"save_image -resolution {microns_per_pixel:.4f} {options} {target}")
