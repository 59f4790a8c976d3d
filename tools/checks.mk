# Tool commands of the project's own checks

CHECK_THREADS ?= 4
CHECK_SIMULATOR := poppy
CHECK_ROUTER := laypnr

# gate-level scan shift: the kit's cell models without their timing, the file list last
check_scan_simulate = $(CHECK_SIMULATOR) sim -nospecify --timescale 1ns/10ps --top scan_shift_tb --threads $(CHECK_THREADS) --seed 1 -f

# reset bench on the RTL in four states, the file list last
check_fourstate_simulate = $(CHECK_SIMULATOR) sim --top reset_tb --threads $(CHECK_THREADS) --seed 1 -f

# timing session of the router, the script last
check_layout = $(CHECK_ROUTER) -exit -no_init -no_splash -threads $(CHECK_THREADS)
