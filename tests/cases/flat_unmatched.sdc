source constraints/pfe_channel.sdc

# a top constraint left in the partition's sdc, where no mesh port exists
set_load 8 [get_ports -filter "direction == output" mesh_*]
