#!/usr/bin/env python3
"""Picture of a GDS for runs/, with every layer in KLayout's default colours.

Usage: $PYTHON_EXE scripts/gds_picture.py LAYOUT.gds PICTURE.png WIDTH HEIGHT
"""

import sys

import klayout.lay as lay


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    layout, picture, width, height = sys.argv[1:]
    view = lay.LayoutView()
    view.load_layout(layout, True)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, int(width), int(height))


if __name__ == "__main__":
    main()
