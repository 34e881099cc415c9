# Drawing surface of the layout pictures, in microns
import math
import os

import odb
from klayout.QtCore import QPointF, QRectF, Qt
from klayout.QtGui import QBrush, QColor, QFont, QFontMetricsF, QImage, QPainter, QPen, QPolygonF

INK = "#000000"
OUTLINE = "#202020"


def open_block(path, fail):
    """Reads a database and gives its block, units per micron and die size in microns."""
    if not os.path.isfile(path):
        fail(f"no database at {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    return block, micron, die.dx() / micron, die.dy() / micron


class Canvas:
    """Maps microns to pixels, with y pointing north."""

    def __init__(self, frame, width, fail, antialias=False):
        self.left, self.bottom, self.right, self.top = frame
        self.scale = width / (self.right - self.left)
        self.fail = fail
        self.image = QImage(width, round((self.top - self.bottom) * self.scale), QImage.Format_RGB32)
        self.image.fill(QColor("#ffffff"))
        self.painter = QPainter(self.image)
        if antialias:
            self.painter.setRenderHint(QPainter.Antialiasing)

    def point(self, x, y):
        return QPointF((x - self.left) * self.scale, (self.top - y) * self.scale)

    def pen(self, colour, width):
        pen = QPen(QColor(colour))
        pen.setWidthF(width)
        self.painter.setPen(pen)

    def box(self, x0, y0, x1, y1, fill, frame=None, line=2):
        rectangle = QRectF(self.point(x0, y1), self.point(x1, y0))
        if fill:
            self.painter.fillRect(rectangle, QColor(fill))
        if frame:
            self.pen(frame, line)
            self.painter.setBrush(Qt.NoBrush)
            self.painter.drawRect(rectangle)

    def line(self, x0, y0, x1, y1, colour=INK, width=1):
        self.pen(colour, width)
        self.painter.drawLine(self.point(x0, y0), self.point(x1, y1))

    def marker(self, x, y, shape, size, fill, frame=OUTLINE):
        """Draws a marker of about size pixels across, hollow when fill is None."""
        centre = self.point(x, y)
        self.pen(frame, 1.5 if fill else 2.5)
        self.painter.setBrush(QBrush(QColor(fill)) if fill else Qt.NoBrush)
        half = size / 2
        if shape == "circle":
            self.painter.drawEllipse(centre, half, half)
            return
        corners = {
            "triangle": [(0, -1.15), (1.05, 0.75), (-1.05, 0.75)],
            "square": [(-0.9, -0.9), (0.9, -0.9), (0.9, 0.9), (-0.9, 0.9)],
            "diamond": [(0, -1.25), (1.1, 0), (0, 1.25), (-1.1, 0)],
            "star": [(math.sin(k * math.pi / 5) * (1.3 if k % 2 == 0 else 0.55),
                      -math.cos(k * math.pi / 5) * (1.3 if k % 2 == 0 else 0.55)) for k in range(10)],
        }[shape]
        self.painter.drawPolygon(QPolygonF([QPointF(centre.x + u * half, centre.y + v * half) for u, v in corners]))

    def dot(self, x, y, size, fill, frame=None):
        centre = self.point(x, y)
        if frame:
            self.pen(frame, 1)
        else:
            self.painter.setPen(Qt.NoPen)
        self.painter.setBrush(QBrush(QColor(fill)))
        self.painter.drawEllipse(centre, size / 2, size / 2)

    def font(self, size):
        font = QFont("DejaVu Sans")
        font.setPixelSize(size)
        return font

    def text_width(self, string, size):
        return QFontMetricsF(self.font(size)).horizontalAdvance(string) / self.scale

    def text(self, string, x, y, size, anchor="left", colour=INK):
        """Writes one line of text centred vertically on y. The size is in pixels."""
        self.painter.setFont(self.font(size))
        self.painter.setPen(QColor(colour))
        width = self.text_width(string, size)
        x -= {"left": 0, "center": width / 2, "right": width}[anchor]
        self.painter.drawText(self.point(x, y - 0.35 * size / self.scale), string)

    def save(self, path):
        self.painter.end()
        # An indexed palette keeps the file near a tenth of the full-colour size
        palette = self.image.convertToFormat(QImage.Format_Indexed8, Qt.ThresholdDither | Qt.AvoidDither)
        if not palette.save(path, "PNG"):
            self.fail(f"cannot write {path}")
        return self.image.width(), self.image.height()
