# Pad timing tables for the integration notes

import argparse
import math
import os
import sys

CORNERS = ("slow", "fast")
FIGURES = (
    "core_period",
    "input_edge_min", "input_edge_max",
    "out30_delay_min", "out30_delay_max", "out30_edge_max",
    "out16_delay_min", "out16_delay_max", "out16_edge_max",
    "vid_clk_early", "vid_clk_late", "core_clk_driver",
    "link_setup", "link_hold",
    "img_ready_setup", "img_ready_hold", "img_ready_valid",
    "video_setup", "video_hold", "video_data_latest", "video_register_skew",
    "spi_miso_clock", "spi_miso_to_pad", "spi_sclk_to_sync",
)

# Core cycles from the spi_sclk edge at its pad to the spi_miso register's edge:
# one for the asynchronous sample, two for the synchronizer and the edge detect.
SPI_CORE_CYCLES = 3
SPI_LIMIT_NS = 40.0


class FigureError(Exception):
    pass


def read_figures(path, corner):
    if not os.path.isfile(path):
        raise FigureError(f"no {corner} figures: cannot read {path}")
    header = {}
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if len(fields) == 2 and fields[0] in ("corner", "database"):
                header[fields[0]] = fields[1]
                continue
            if len(fields) != 3 or fields[0] not in FIGURES:
                raise FigureError(f"{where}: cannot parse '{line.rstrip()}'")
            name, value, place = fields
            try:
                number_value = float(value)
            except ValueError:
                raise FigureError(f"{where}: value '{value}' of {name} is not a number")
            if not math.isfinite(number_value):
                raise FigureError(f"{where}: value of {name} is not finite")
            if name in figures:
                raise FigureError(f"{where}: {name} is given twice")
            figures[name] = (number_value, place)
    if header.get("corner") != corner:
        raise FigureError(f"{path} holds corner '{header.get('corner', '')}', expected {corner}")
    if "database" not in header:
        raise FigureError(f"{path} does not name its database")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise FigureError(f"{path} lacks {', '.join(missing)}")
    return header["database"], figures


def table(caption, columns, rows):
    # A simple table takes a line with text in its first column for a new row,
    # so only the later columns may wrap.
    for row in rows:
        if len(row[0]) != 1:
            raise ValueError(f"first cell {row[0]} of a table row must be one line")
    widths = []
    for index, title in enumerate(columns):
        cells = [title] + [line for row in rows for line in row[index]]
        widths.append(max(len(cell) for cell in cells))
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", "", rule]
    lines.append("   " + "  ".join(title.ljust(width) for title, width in zip(columns, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        height = max(len(cell) for cell in row)
        for step in range(height):
            cells = [cell[step] if step < len(cell) else "" for cell in row]
            lines.append("   " + "  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    return lines


def port(name):
    return f"``{name}``"


def edge_word(edge):
    return {"rise": "rising", "fall": "falling"}[edge]


def render(run, slow, fast):
    blocks = []

    def value(corner, name):
        return (slow if corner == "slow" else fast)[name][0]

    def place(corner, name):
        return (slow if corner == "slow" else fast)[name][1]

    def block(name, lines):
        blocks.extend([f".. begin {name}", ""] + lines + ["", f".. end {name}", ""])

    # Board model
    block("board", table(
        f"Board model and the resulting edges at the pads, run {run}",
        ("pads", "board model", "at the pad"),
        [
            (["every input"], ["``sg13g2_buf_4`` driver"],
             [f"transitions of {value('slow', 'input_edge_min'):.2f} to {value('slow', 'input_edge_max'):.2f} ns at",
              f"slow, {value('fast', 'input_edge_min'):.2f} to {value('fast', 'input_edge_max'):.2f} ns at fast"]),
            (["30 mA outputs"], ["10 pF"],
             [f"{value('slow', 'out30_delay_min'):.2f} to {value('slow', 'out30_delay_max'):.2f} ns delay through the",
              f"pad, transitions up to {value('slow', 'out30_edge_max'):.2f} ns, at slow"]),
            (["16 mA outputs"], ["10 pF"],
             [f"{value('slow', 'out16_delay_min'):.2f} to {value('slow', 'out16_delay_max'):.2f} ns delay through the",
              f"pad, transitions up to {value('slow', 'out16_edge_max'):.2f} ns, at slow"]),
        ]))

    # vid_clk at its pad
    block("clocks", [
        f"In run {run} at slow, a rising edge of ``vid_clk`` reaches its pad "
        f"{value('slow', 'vid_clk_early'):.2f} to {value('slow', 'vid_clk_late'):.2f} ns",
        "after the ``core_clk`` edge that made it (early and late arrival). The board",
        f"driver takes {value('slow', 'core_clk_driver'):.2f} ns of this to bring the "
        "``core_clk`` edge to its pad.",
    ])

    # Image link
    ready_slack = value("slow", "img_ready_setup")
    block("link", table(
        f"Link timing at the pads, run {run}",
        ("check", "requirement", "result"),
        [
            (["``img_data``, ``img_valid`` setup"], ["valid from 9 ns", "after the edge"],
             [f"slack at least {value('slow', 'link_setup'):.3f} ns", f"at slow ({port(place('slow', 'link_setup'))})"]),
            (["``img_data``, ``img_valid`` hold"], ["0 ns"],
             [f"slack at least {value('fast', 'link_hold'):.3f} ns", f"at fast ({port(place('fast', 'link_hold'))})"]),
            (["``img_ready`` valid"], ["11 ns after the edge"],
             [f"at {value('slow', 'img_ready_valid'):.2f} ns at slow", f"(slack {ready_slack:.3f} ns)"]),
            (["``img_ready`` hold"], ["no change before the", "edge"],
             [f"slack {value('fast', 'img_ready_hold'):.3f} ns at fast"]),
        ]))

    # Video outputs
    latest_port, latest_edge = place("slow", "video_data_latest").split()
    block("video", table(
        f"Video timing at the pads, run {run}",
        ("item", "result"),
        [
            (["setup against the next ``vid_clk`` edge, 7.5 ns required"],
             [f"slack at least {value('slow', 'video_setup'):.3f} ns at slow",
              f"({port(place('slow', 'video_setup'))})"]),
            (["hold at the launching ``vid_clk`` edge, 0 ns required"],
             [f"slack at least {value('fast', 'video_hold'):.3f} ns at fast",
              f"({port(place('fast', 'video_hold'))})"]),
            (["data at the pads after the ``core_clk`` edge"],
             [f"at most {value('slow', 'video_data_latest'):.2f} ns at slow",
              f"({port(latest_port)}, {edge_word(latest_edge)})"]),
            (["skew of the 20 output registers"],
             [f"{value('slow', 'video_register_skew'):.3f} ns at slow"]),
        ]))

    # spi_miso valid time
    cycles = SPI_CORE_CYCLES * value("slow", "core_period")
    parts = [value("slow", name) for name in ("spi_sclk_to_sync", "spi_miso_clock", "spi_miso_to_pad")]
    total = cycles + sum(parts)
    sclk_edge = edge_word(place("slow", "spi_sclk_to_sync"))
    block("spi", table(
        f"``spi_miso`` after the ``spi_sclk`` edge at slow, run {run}",
        ("part", "ns"),
        [
            ([f"{SPI_CORE_CYCLES} core cycles to the clock edge of the ``spi_miso`` register"],
             [f"{cycles:.2f}"]),
            ([f"``spi_sclk`` pad to the first synchronizer stage with setup ({sclk_edge})"],
             [f"{parts[0]:.2f}"]),
            (["clock arrival at the ``spi_miso`` register"], [f"{parts[1]:.2f}"]),
            (["``spi_miso`` register to its pad"], [f"{parts[2]:.2f}"]),
            ([f"total, against {SPI_LIMIT_NS:.0f} ns"], [f"{total:.2f}"]),
        ]))

    header = (f".. Generated by scripts/pad_timing.py from run {run} (make pad-timing RUN={run}). "
              "Do not edit by hand.")
    return "\n".join([header, ""] + blocks).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--figures", required=True, help="folder with slow.tsv and fast.tsv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if not args.run.isdigit() or int(args.run) < 1:
            raise FigureError(f"run '{args.run}' is not a positive whole number")
        run = int(args.run)
        corners = {}
        for corner in CORNERS:
            path = os.path.join(args.figures, f"{corner}.tsv")
            corners[corner] = read_figures(path, corner)
            print(f"pad_timing.py: {len(corners[corner][1])} figures at {corner} from {path}", flush=True)
        if corners["slow"][0] != corners["fast"][0]:
            raise FigureError(f"slow figures come from {corners['slow'][0]}, fast ones from {corners['fast'][0]}")
        text = render(run, corners["slow"][1], corners["fast"][1])
    except FigureError as error:
        print(f"ERROR: {error}")
        print("pad_timing.py: FAIL")
        return 1

    # Replace the output only once every figure is in
    part = args.out + ".part"
    with open(part, "w") as handle:
        handle.write(text)
    os.replace(part, args.out)
    print(f"pad_timing.py: wrote {args.out} from run {run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
