# Tool command lines of the sign-off checks

# Timer of the flat timing sessions: $(TIMER) SCRIPT
TIMER = $(PINNED) laypnr -threads $(THREADS) -no_splash -exit

# Open timer in its place, for the final layouts only, since it cannot read the placed databases
STA = $(PINNED) sta -threads $(THREADS) -no_splash -exit

# Scan shift simulation, {files} standing for the file list and {top} for the testbench
SCAN_SIMULATE = $(PINNED) $(SIMULATOR) sim --threads $(THREADS) -nospecify --timescale 1ns/1ps -f {files} --top {top}
