"""Prints the RTL files of design.json in order, with its patterns expanded."""

import glob
import json
import sys

design = json.load(open(sys.argv[1]))
files = []
for pattern in design['files']:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit(f'design_files: {pattern} matches no file')
    files.extend(match for match in matches if match not in files)
print(' '.join(files))
