# =============================================================================
# gds_picture.py : small layout picture of a GDS
# =============================================================================

import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=400)
parser.add_argument("--height", type=int, default=840)
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(args.gds, True)
view.max_hier()
view.zoom_fit()
view.save_image(args.out, args.width, args.height)
print(f"picture: {args.out} from {args.gds}")
