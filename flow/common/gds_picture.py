"""Layout picture of a GDS, drawn by KLayout without a display"""
import argparse

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--size", type=int, default=480, help="width and height in pixels")
    args = parser.parse_args()

    # load the layout and fit the top cell
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(args.gds)
    view.max_hier()
    view.zoom_fit()
    print(f"gds_picture: {args.gds}, {len(list(view.each_layer()))} layers in KLayout's default colours")

    # draw
    view.save_image(args.png, args.size, args.size)
    print(f"gds_picture: wrote {args.png}")


if __name__ == "__main__":
    main()
