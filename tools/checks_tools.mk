# ============================================================================
# checks_tools.mk   Simulator and layout commands of the checks
# ============================================================================

# Runs in four states without cell timing. The kit's cell models set a 10 ps
# precision, which would move the bench's picosecond clock edges, so the
# precision is overridden to 1 ps.
CHECK_SIM_RUN    = $(SIM_EXE) sim -nospecify --timescale-override 1ns/1ps --threads $(CHECK_THREADS) \
                   --build-threads $(CHECK_THREADS) -f {files} --top {top} --seed 1

# Switching activity of one scope between two times in picoseconds. The run
# stops at the end of the window.
CHECK_SIM_WINDOW = --activity {activity} --activity-scope {scope} --activity-from {start} -timeout {end}

# A layout script in batch mode with the checks' thread count
CHECK_PNR_RUN    = $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS)
