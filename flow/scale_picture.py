# Scale a picture down to the given width, for klayout -zz -rd src=... -rd dst=... -rd width=...
import pya

image = pya.QImage(src)
image.scaledToWidth(int(width), pya.Qt.SmoothTransformation).save(dst)
