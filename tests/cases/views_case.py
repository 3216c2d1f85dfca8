#!/usr/bin/env python3
"""A bad copy of the hand-off views: ack_valid's setup at SS 50 ps too short, and md_data[0] missing from the LEF."""

import pathlib
import re
import sys

source, target = (pathlib.Path(name) for name in sys.argv[1:3])
target.mkdir(parents=True, exist_ok=True)
for path in source.iterdir():
    link = target / path.name
    if link.is_symlink() or link.exists():
        link.unlink()
    if path.name not in ("betanzos_ss.lib", "betanzos.lef"):
        link.symlink_to(path.resolve())

# Setup arc of ack_valid
liberty = (source / "betanzos_ss.lib").read_text()
pin = liberty.index('pin("ack_valid")')
setup = liberty.index("timing_type : setup_rising;", pin)
end = re.compile(r"^      }$", re.M).search(liberty, setup).start()


def shorter(match):
    values = ",".join(f"{float(value) - 50:.2f}" for value in match[1].split(","))
    return f'"{values}"'


arc = re.sub(r'"([-0-9.,]+)"', shorter, liberty[setup:end])
if arc == liberty[setup:end]:
    sys.exit("views_case: no setup values for ack_valid")
(target / "betanzos_ss.lib").write_text(liberty[:setup] + arc + liberty[end:])

# Pin of md_data[0]
lef = (source / "betanzos.lef").read_text()
cut = re.sub(r"\n  PIN md_data\[0\]\n.*?\n  END md_data\[0\]", "", lef, count=1, flags=re.S)
if cut == lef:
    sys.exit("views_case: no pin md_data[0] in the LEF")
(target / "betanzos.lef").write_text(cut)
