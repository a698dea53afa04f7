# FAULTS
# Each own check is planted with a fault that it must catch. The layout checks run in their -built form, which
# judges the copied files as they stand and makes no layout stage first, and with one thread, because sign-off
# runs several faults side by side.

# Reset check
[[fault]]
name = "output_count_not_reset"
patch = "tests/faults/out_count_reset_dropped.patch"
command = "make reset-xcheck-rtl"
says = "reset_xcheck: FAILED"
