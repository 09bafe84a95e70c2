#!/usr/bin/env python3
import os
import resource
import subprocess
import sys
import time

table, stage, *command = sys.argv[1:]

start = time.monotonic()
status = subprocess.call(command)
minutes = (time.monotonic() - start) / 60
peak_gb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 2**20

os.makedirs(os.path.dirname(table) or ".", exist_ok=True)
with open(table, "a") as file:
    file.write(f"{stage:<10} {minutes:8.1f} min {peak_gb:6.1f} GB  exit {status}\n")
sys.exit(status)
