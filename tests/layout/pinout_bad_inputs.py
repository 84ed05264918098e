import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "scripts"))
from pinout import column_spans, is_border  # noqa: E402

# Bad copies of the pinout and of the interface document, each with one fault that the check must find.
# A row keeps its number, side and bond pad centre when pads trade places; the rest of it moves.
PLACE_COLUMNS = {0, 3, 5, 6}


def table(lines):
    borders = [index for index, line in enumerate(lines) if is_border(line)]
    if len(borders) < 3:
        sys.exit("pinout_bad_inputs.py: no pad table")
    return column_spans(lines[borders[0]]), range(borders[1] + 1, borders[2])


def cells(line, spans):
    return [line[start:end if index + 1 < len(spans) else None].strip() for index, (start, end) in enumerate(spans)]


def joined(values, spans):
    widths = [end - start for start, end in spans]
    return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()


def row_of(lines, spans, rows, pin, side):
    found = [index for index in rows if cells(lines[index], spans)[1:4:2] == [pin, side]]
    if len(found) != 1:
        sys.exit(f"pinout_bad_inputs.py: {len(found)} rows for {pin} on the {side}")
    return found[0]


def trade_places(lines, first, second):
    spans, rows = table(lines)
    first_row, second_row = row_of(lines, spans, rows, *first), row_of(lines, spans, rows, *second)
    first_cells, second_cells = cells(lines[first_row], spans), cells(lines[second_row], spans)
    lines[first_row] = joined([first_cells[i] if i in PLACE_COLUMNS else second_cells[i] for i in range(len(spans))], spans)
    lines[second_row] = joined([second_cells[i] if i in PLACE_COLUMNS else first_cells[i] for i in range(len(spans))], spans)
    return lines


def drop_row(lines, pin, side):
    spans, rows = table(lines)
    del lines[row_of(lines, spans, rows, pin, side)]
    return lines


def spoil_centre(lines, pin, side):
    spans, rows = table(lines)
    row = row_of(lines, spans, rows, pin, side)
    values = cells(lines[row], spans)
    values[5] = values[5].replace("0", "O", 1)
    lines[row] = joined(values, spans)
    return lines


def move_in_interface(lines, pin, side):
    matches = [index for index, line in enumerate(lines) if line.startswith(f"``{pin}``")]
    if len(matches) != 1:
        sys.exit(f"pinout_bad_inputs.py: {len(matches)} rows for {pin} in the interface document")
    words = lines[matches[0]].split()
    lines[matches[0]] = lines[matches[0]].replace(f" {words[2]} ", f" {side.ljust(len(words[2]))} ", 1)
    return lines


def main():
    pinout_path, interface_path, folder = sys.argv[1:4]
    with open(pinout_path) as stream:
        pinout = stream.read().splitlines()
    with open(interface_path) as stream:
        interface = stream.read().splitlines()
    os.makedirs(folder, exist_ok=True)
    cases = {
        "swapped_sides.rst": trade_places(list(pinout), ("link_rx_data[0]", "east"), ("host_rx_data[0]", "west")),
        "missing_pad.rst": drop_row(list(pinout), "link_tx_data[5]", "south"),
        "notch_pad.rst": trade_places(list(pinout), ("host_tx_data[7]", "north"), ("IOVDD", "north")),
        "lost_pair.rst": trade_places(list(pinout), ("VSS", "south"), ("VDD", "east")),
        "unparsed_row.rst": spoil_centre(list(pinout), "alarm", "south"),
        "interface_moved.rst": move_in_interface(list(interface), "host_tx_data[7:0]", "east"),
    }
    for name, lines in cases.items():
        with open(os.path.join(folder, name), "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print(f"wrote {os.path.join(folder, name)}")


if __name__ == "__main__":
    main()
