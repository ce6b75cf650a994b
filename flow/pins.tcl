# ===========================================================================
# pins.tcl : port placement table by interface and edge
# ===========================================================================

# Position is in um. On the north and south edges it is measured from the
# midpoint of the edge (east positive), on the west edge from the die's
# south edge. A bus takes one row, its bits in ascending order at the pitch.
# Vertical layers serve the north and south edges, horizontal the west.
# The scan ports lie within the middle gap between the two bank quads, the
# only way north from the south edge between the macros.

#   port            edge    layer  position   pitch
set pin_table {
    fe_rst_n        west    met3   1700.0     0.0
    fe_data[0]      west    met3   1760.0     0.0
    fe_data[1]      west    met3   1780.0     0.0
    fe_clk          west    met3   1800.0     0.0
    fe_data[2]      west    met3   1820.0     0.0
    fe_data[3]      west    met3   1840.0     0.0

    core_clk        north   met2      0.0     0.0
    core_rst_n      north   met2    -20.0     0.0
    reg_req         north   met2    -40.0     0.0
    reg_we          north   met2    -44.0     0.0
    reg_ack         north   met2    -48.0     0.0
    reg_addr        north   met2    -52.0    -4.0
    reg_wdata       north   met2    -92.0    -4.0
    reg_rdata       north   met2   -220.0    -4.0
    epoch           north   met2   -360.0     0.0
    irq             north   met2   -370.0     0.0
    status_busy     north   met2   -380.0     0.0
    status_ready    north   met2   -384.0     0.0
    status_alarm    north   met2   -388.0     0.0
    status_overrun  north   met2   -392.0     0.0

    scan_in         south   met2    -12.0     0.92
    scan_mode       south   met2     -3.68    0.0
    scan_clk        south   met2      0.0     0.0
    scan_en         south   met2      3.68    0.0
    scan_out        south   met2      5.52    0.92
}
