import argparse

import klayout.lay as lay

MAGENTA = 0xFFFF00FF


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("image")
    parser.add_argument("marks")
    parser.add_argument("--grow", type=int, default=3, help="pixels added round each box")
    return parser.parse_args()


def frame(picture, x0, y0, x1, y1, width=2):
    for x in range(max(x0, 0), min(x1 + 1, picture.width())):
        for step in range(width):
            for y in (y0 + step, y1 - step):
                if 0 <= y < picture.height():
                    picture.set_pixel(x, y, MAGENTA)
    for y in range(max(y0, 0), min(y1 + 1, picture.height())):
        for step in range(width):
            for x in (x0 + step, x1 - step):
                if 0 <= x < picture.width():
                    picture.set_pixel(x, y, MAGENTA)


def main():
    args = arguments()
    picture = lay.PixelBuffer.read_png(args.image)
    count = 0
    with open(args.marks) as marks:
        for line in marks:
            name, *box = line.split()
            x0, y0, x1, y1 = (int(value) for value in box)
            frame(picture, x0 - args.grow, y0 - args.grow, x1 + args.grow, y1 + args.grow)
            count += 1
    picture.write_png(args.image)
    print(f"{count} boxes marked in {args.image}")


if __name__ == "__main__":
    main()
