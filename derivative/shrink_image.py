import pya

image = pya.QImage(source)
if image.isNull():
    raise RuntimeError(f"{source} is not a picture")
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
if not small.save(output):
    raise RuntimeError(f"cannot write {output}")
