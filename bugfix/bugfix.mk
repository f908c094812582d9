# The bug fixes of the delivered levels, each an RTL patch that goes after the
# level's own RTL patches, with bench patches that add a test of each fault.
# Releases 1.3.1, 1.6.1 and 1.7.1: a program's bus sequence inside a read's bus
# hold, and a die mapped after the reset sequence.
BUGFIX_RTL_PATCH := bugfix/bugfix-rtl.patch
BUGFIX_BENCH_PATCH := bugfix/bugfix-bench.patch
BUGFIX_D32_BENCH_PATCH := bugfix/bugfix-d32-bench.patch

# Releases 1.3.2, 1.6.2 and 1.7.2: PHY words of cycles taken before a core
# reset that come back after its flush
BUGFIX_FLUSH_RTL_PATCH := bugfix/reset-flush-rtl.patch
BUGFIX_FLUSH_BENCH_PATCH := bugfix/reset-flush-bench.patch
BUGFIX_FLUSH_D32_BENCH_PATCH := bugfix/reset-flush-d32-bench.patch
