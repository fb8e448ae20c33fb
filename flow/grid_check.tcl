# Each supply is one piece from its M9 pins down to every row and macro.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
