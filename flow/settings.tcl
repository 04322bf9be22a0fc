# Pumori-SDE flow settings

# Floorplan
# The outline was fixed at RTL freeze from the frozen netlist's area at 53%
# utilization and an aspect of 1.6 (specification, Floorplan).
set core_width 321.408
set core_height 200.880
set core_utilization 0.53
set core_aspect_ratio 1.6
set core_margin 2.16
set utilization_tolerance 0.01
set aspect_tolerance 0.02

# Macros
# Each SRAM has its pins on its west edge, so MY turns them to the east.
set macro_plan {
  lb_left0       fakeram7_256x256 MY
  lb_left1       fakeram7_256x256 R0
  lb_right0      fakeram7_256x256 MY
  lb_right1      fakeram7_256x256 R0
  ring_sup_left  fakeram7_64x256  MY
  ring_sup_right fakeram7_64x256  R0
  grid           fakeram7_256x32  R0
  ring_dense0    fakeram7_64x256  MY
  ring_dense1    fakeram7_64x256  R0
  plane          fakeram_256x128  R0
}
set line_buffers {lb_left0 lb_left1 lb_right0 lb_right1}
set pin_channel 20.0
set back_gap 5.4
# The dense fetch and all six lanes sit between the two dense ring banks. With
# a 40 um channel they spilled west of ring_dense0, whose read data then ran
# round its south edge, the worst bin of the first detailed route (run backend-5).
set dense_channel 80.0
set prior_channel 20.0
set south_strip 17.28
set grid_drop 8.64
set macro_row_halo 1.08

# Macro y positions stay on multiples of 2.16 um, which is both the row
# height and the M4 track pitch, so the mirrored copies keep their pins on track.
set macro_y_step 2.16

# Every SRAM input needs about five hold buffers at every corner. A keep-out along
# each pin edge holds that room free of logic until hold repair after the clock tree.
set hold_keepout 4.32

# Pins
set west_pin_layer M4
set south_pin_layer M5
set pin_edge_margin 4.0
set min_signal_layer M1
set max_signal_layer M7

# Routing
# Global placement reads the same layer settings for its congestion estimate.
set min_routing_layer M2
set min_clock_layer M4
set routing_adjustment 0.25
set m2_adjustment 0.45

# Power grid
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
set strap_pitch_m7 10.8
set mesh_pitch 21.6

# Placement
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}
# Run backend-5 placed 55 to 65% of a bin's area in cells through the south
# half, at a target of 0.60, while the core holds 43% in all; detailed routing
# left 42,733 violations there. A lower target, padding and routability-driven
# placement spread the cells over the free area.
set place_density 0.55
set cell_padding 1
set setup_margin 0

# Register cloning, ahead of placement repair and again after the clock gate split
set matcher_max_loads 24
set clone_inverter INVx2_ASAP7_75t_L
set clone_rounds 4

# Scan
set scan_chains 16
set apb_chain 0
set async_reset_ports {rst_n apb_presetn}
set scan_tie_cell TIELOx1_ASAP7_75t_L
