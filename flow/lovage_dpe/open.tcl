# OpenROAD session with the partition's abstract and timing views

source flow/lib/open.tcl

set part_dir $build_dir/part
read_lef $part_dir/dpe_part.lef
read_liberty -corner $setup_corner $part_dir/dpe_part_slow.lib
read_liberty -corner $hold_corner $part_dir/dpe_part_fast.lib
