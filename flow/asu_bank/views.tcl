# Bank timing view settings

# The view's setup and hold values are scalars from the bank's own BUFx4
# drive, so its inputs carry the slowest edge at which that timing still
# holds. On bank-16's extracted wires at SS, with the drive replaced by an
# input transition on wq_, rq_ and rst_n, the worst input path (wq_valid to
# the write clock gate's enable) kept +52.5 ps at 18 ps, +12.4 ps at 200 ps
# and -3.8 ps at 320 ps.
set view_input_transition_ps 200
