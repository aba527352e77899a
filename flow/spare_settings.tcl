# spare clusters: 1.5% of the logic cells, in proportion to the logic of each 32.4 um tile
set spare_share 0.015
set spare_tile 32.4
set spare_min_row_share 0.25
set spare_min_logic_share 0.10

# mix of one cluster, by kind: master and count; row 0 takes the first half, each row has its own tie cell
set spare_mix {
    ff    SDFHx1_ASAP7_75t_R 2
    inv   INVx1_ASAP7_75t_R 3
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2  NOR2x1_ASAP7_75t_R 3
    and2  AND2x2_ASAP7_75t_R 2
    or2   OR2x2_ASAP7_75t_R 2
    ao21  AO21x1_ASAP7_75t_R 2
    oa21  OA21x2_ASAP7_75t_R 1
    xor2  XOR2x1_ASAP7_75t_R 1
    buf   BUFx4f_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_cluster_cells 21

# every fourth cluster's buffer is LVT, for a long net
set spare_lvt_buffer_every 4

# the cfg_clk pair beside the control port's cfg side
set spare_cfg_mix {ff SDFHx1_ASAP7_75t_R 2}

# ECO on spares: a new net longer than 80 um or with more than 8 pins gets spare buffers for its loads more
# than 15 um from the driver, one for each 60 um square of them, from spare buffers within 30 um only
set spare_buffer_span 80
set spare_buffer_fanout 8
set spare_buffer_reach 15
set spare_buffer_square 60
set spare_buffer_near 30
