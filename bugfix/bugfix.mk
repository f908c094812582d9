# Releases 1.3.1, 1.6.1 and 1.7.1: the fix of a program's bus sequence inside
# a read's bus hold, and of a die mapped after the reset sequence. The RTL
# patch goes last in each release's RTL patches. The bench patches add a test
# of each fault.
BUGFIX_RTL_PATCH := bugfix/bugfix-rtl.patch
BUGFIX_BENCH_PATCH := bugfix/bugfix-bench.patch
BUGFIX_D32_BENCH_PATCH := bugfix/bugfix-d32-bench.patch
