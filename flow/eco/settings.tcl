# Functional ECO settings

# New registers
# They start beside these registers and take their leaf clock net.
set eco_register_neighbours {u_output.*}

# Wide new nets
# A new net with more loads than the limit is split into groups of
# neighbouring loads, each behind its own buffer.
set eco_fanout_limit 16
set eco_group_size 12
set eco_buffer BUFx4_ASAP7_75t_R
