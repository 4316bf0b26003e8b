#!/usr/bin/env python3
# Stand-in for a timing session of the clock report, the hold buffer report or the view check

import json
import os
import shutil
import sys
from pathlib import Path

# Write the saved table of the same name as the session's table, print the end of a log that the
# ends file gives for that table (by its name without .txt, or "*"), with {table} for the table's
# path, and exit with the status given there
ends = json.loads(Path(sys.argv[1]).read_text())
table = next(Path(os.environ[name]) for name in ("CLOCK_TABLE", "HOLD_TABLE", "VIEW_TABLE") if name in os.environ)
shutil.copy(Path(ends["tables"]) / table.name, table)
status, lines = ends["ends"].get(table.stem, ends["ends"].get("*"))
for line in lines:
    print(line.replace("{table}", str(table)), flush=True)
sys.exit(status)
