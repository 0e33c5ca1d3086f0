# Picture scaled to a width, run by klayout -zz with source, target and width given by -rd

import pya

image = pya.QImage(source)
if image.isNull():
    raise RuntimeError(f"cannot read the picture {source}")
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
if not small.save(target):
    raise RuntimeError(f"cannot write the picture {target}")
print(f"Picture: {target}, {small.width()} x {small.height()} pixels from {image.width()} x {image.height()}")
