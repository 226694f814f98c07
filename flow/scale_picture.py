import pya

image = pya.QImage(source)
if image.isNull():
    raise SystemExit(f"picture: cannot read {source}")
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
if not small.save(target, "PNG"):
    raise SystemExit(f"picture: cannot write {target}")
