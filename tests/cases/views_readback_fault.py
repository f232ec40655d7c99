"""Bad views for the read-back and the rules view, each made from a good one."""

import re
import sys
from pathlib import Path

kind, source = sys.argv[1], Path(sys.argv[2])
text = "" if kind == "gds" else source.read_text()


def group(text, header):
    """Start and end of the brace group that opens with header."""
    start = text.index(header)
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return start, index + 1
    raise ValueError(f"{header} is not closed")


if kind == "liberty":
    folder = Path(sys.argv[3])

    # Setup of one input moved 40 ps later, as a model from the wrong session would give
    start, end = group(text, 'pin("wr_data[64]")')
    pin = text[start:end]
    setup = pin.index("timing_type : setup_rising;")
    shifted = pin[:setup] + re.sub(r'values\("([-0-9.]+)"\)', lambda match: f'values("{float(match.group(1)) + 40:.5f}")',
                                   pin[setup:])
    (folder / "shifted.lib").write_text(text[:start] + shifted + text[end:])
    print("fault: setup of wr_data[64] 40 ps later")

    # One port left out
    start, end = group(text, 'pin("desc_ready")')
    (folder / "portless.lib").write_text(text[:start] + text[end:])
    print("fault: desc_ready left out")

elif kind == "lef":
    # The whole block covered on M7, reserved tracks included
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    cover = f"    LAYER M7 ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
    Path(sys.argv[3]).write_text(text.replace("    LAYER M7 ;\n", cover, 1))
    print("fault: M7 covered")

elif kind == "rules":
    # The padding section lost, as a report cut short would
    Path(sys.argv[3]).write_text(re.sub(r"^Padded cells without an empty site.*?(?=^Result)", "", text,
                                        flags=re.M | re.S))
    print("fault: padding section removed")

elif kind == "spef":
    # The parasitics of the first net left out
    start = text.index("\n*D_NET ")
    end = text.index("\n*END\n", start) + len("\n*END\n")
    name = text[start:end].split()[1]
    Path(sys.argv[3]).write_text(text[:start] + "\n" + text[end:])
    print(f"fault: parasitics of {name} left out")

elif kind == "netlist":
    # One instance of a master that no library holds
    match = re.search(r"^(\s+)(BUFx2_ASAP7_75t_\w+)(\s)", text, re.M)
    Path(sys.argv[3]).write_text(text[:match.start(2)] + "BUFx2_ASAP7_75t_X" + text[match.end(2):])
    print(f"fault: one {match.group(2)} renamed")

elif kind == "gds":
    # The block's top cell under another name
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(source))
    layout.top_cell().name = "wakarusa_txs_old"
    layout.write(sys.argv[3])
    print("fault: top cell renamed")

else:
    raise SystemExit(f"unknown fault kind {kind}")
