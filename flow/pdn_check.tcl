# Every shape of each supply must reach the grid, or the flow stops here.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
