#!/usr/bin/env python3
# ============================================================================
# damage_reset_rtl.py : writes a scoreboard copy without a flags reset
# ============================================================================

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SOURCE = ROOT / "rtl/top/vpu_scoreboard.sv"

if len(sys.argv) != 2:
    print("usage: damage_reset_rtl.py TARGET")
    sys.exit(1)
target = Path(sys.argv[1])

# The completion flags then hold X from power-up until the first completion.
text = SOURCE.read_text()
damaged, count = re.subn(r"^\s*seq_cmp_flags\s*<=\s*8'h00;\n", "", text, flags=re.M)
if count != 1:
    print(f"FAIL: {count} resets of seq_cmp_flags in {SOURCE}, one expected")
    sys.exit(1)

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(damaged)
print(f"damaged: reset of seq_cmp_flags removed, into {target}")
