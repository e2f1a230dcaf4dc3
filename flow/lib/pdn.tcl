# PARTITION GRID
# Rails on M1 and M2 and straps on M5 and M6 for a partition's cells, with the
# M6 straps as its supply pins. The RAMs' supply pins are M4 bars across the
# whole macro, and a dense M5 mesh over each RAM carries their current to M6.
# pdngen is left to the caller, which may shape the grid first.
proc partition_grid {strap_pitch ram_master macro_halo} {
  set_voltage_domain -name CORE -power VDD -ground VSS

  # STANDARD CELLS
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # RAMS
  define_pdn_grid -name ram -voltage_domains CORE -macro -cells $ram_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
  add_pdn_stripe -grid ram -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.54
  add_pdn_connect -grid ram -layers {M4 M5}
  add_pdn_connect -grid ram -layers {M5 M6}
}
