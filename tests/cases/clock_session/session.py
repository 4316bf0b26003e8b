#!/usr/bin/env python3
# Stand-in for a clock report session

import os
import shutil
import sys
from pathlib import Path

# Write the mode's saved table, print the given end of a log and exit with the given status
status, end = int(sys.argv[1]), Path(sys.argv[2])
tables = Path(__file__).resolve().parent.parent / "clock_tables"
shutil.copy(tables / f"clock_{os.environ['MODE']}.txt", os.environ["CLOCK_TABLE"])
print(end.read_text(), end="", flush=True)
sys.exit(status)
