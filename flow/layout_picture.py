#!/usr/bin/env python3
# ============================================================================
# layout_picture.py
# Scales a layout picture down for the records
# ============================================================================

import sys

from PIL import Image

source, target, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
image = Image.open(source).convert("RGB")
height = round(image.height * width / image.width)
small = image.resize((width, height), Image.LANCZOS)
small.quantize(colors=64).save(target, optimize=True)
