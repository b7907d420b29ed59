# SPARE GROUPS
# The base's groups and aims, each sized at twice the cone cells of each
# master whose aims lie nearest to it on this layout, as make
# regfile-spare-shares prints them (run g002). Every group keeps the base's
# buffers and hold cells for the metal stage's hold repair.
set spare_groups {
    ingest {u_ingest.hold_frame* u_ingest.hold_valid* u_ingest.port_stalled* u_ingest.ready* u_config.swap_command*
            u_config.register_command*} {
        SDFHx1_ASAP7_75t_R 14 INVx1_ASAP7_75t_R 6 NAND2x1_ASAP7_75t_R 34 NOR2x1_ASAP7_75t_R 24 AOI22x1_ASAP7_75t_R 2
        OAI22x1_ASAP7_75t_R 16 XNOR2x1_ASAP7_75t_R 14 BUFx2_ASAP7_75t_R 2 HB1xp67_ASAP7_75t_R 4
    }
    buffer {u_ebuf.frame_flags*} {
        SDFHx1_ASAP7_75t_R 2 XNOR2x1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 2 HB1xp67_ASAP7_75t_R 4
    }
    config {u_config.table_write* u_config.table_entry*} {
        SDFHx1_ASAP7_75t_R 12 INVx1_ASAP7_75t_R 8 NAND2x1_ASAP7_75t_R 10 NOR2x1_ASAP7_75t_R 20 OAI22x1_ASAP7_75t_R 2
        BUFx2_ASAP7_75t_R 2 HB1xp67_ASAP7_75t_R 4
    }
    bank {u_bank.*} {
        INVx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 4 XNOR2x1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 2 HB1xp67_ASAP7_75t_R 4
    }
}

# SPARE GRID
# The base's pitch and masters. On this floorplan two more of its points fall
# on a macro, a fence or a group, which leaves ten.
set spare_grid {
    pitch_x 40.0 pitch_y 25.0 points 10
    masters {
        SDFHx1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 HB1xp67_ASAP7_75t_R 1
    }
}
