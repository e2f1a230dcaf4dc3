source flow/lib/pdn.tcl

partition_grid $strap_pitch $ram_master $macro_halo
pdngen
