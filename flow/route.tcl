# Before global routing: signals on M2 to M7, and the clock tree on M5 to M7 where its wires are fast.
# M8 and M9 stay free for the chip's grid.
set_routing_layers -signal M2-M7 -clock M5-M7
