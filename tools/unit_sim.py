#!/usr/bin/env python3
import os
import sys

# unit testbenches of tests/mutants: two-thread simulation with timing checks off,
# because the kit's SRAM models flag zero-delay hold checks
COMMAND = ["poppy", "sim", "-nospecify", "--threads", "2", "--timescale", "1ns/1ps"]

os.execvp(COMMAND[0], COMMAND + sys.argv[1:])
