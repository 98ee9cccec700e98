# Flow constraints: the block's SDC and a fanout bound for repair

source $::env(ERCOLANO_ROOT)/flow/ercolano.sdc

# Repair left the emitter's data_swap register on one BUFx10 with 85 loads, because the estimated slew sat
# under the margin, and it reached 330 ps at FF once extracted. The bound makes repair split such nets.
set_max_fanout 32 [current_design]
