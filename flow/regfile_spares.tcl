# SPARE GROUPS
# The base's groups and aims, each sized at twice the cone cells of each
# master whose aims lie nearest to it on this layout, as make
# regfile-spare-shares prints them on run g009's placement. Every group keeps
# the base's buffers and hold cells for the metal stage's hold repair.
set spare_groups {
    ingest {u_ingest.hold_frame* u_ingest.hold_valid* u_ingest.port_stalled* u_ingest.ready* u_config.swap_command*
            u_config.register_command*} {
        SDFHx1_ASAP7_75t_R 12 INVx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 22 NOR2x1_ASAP7_75t_R 8 OAI22x1_ASAP7_75t_R 14
        XNOR2x1_ASAP7_75t_R 10 BUFx2_ASAP7_75t_R 2 HB1xp67_ASAP7_75t_R 4
    }
    buffer {u_ebuf.frame_flags*} {
        SDFHx1_ASAP7_75t_R 4 INVx1_ASAP7_75t_R 4 NAND2x1_ASAP7_75t_R 14 NOR2x1_ASAP7_75t_R 16 OAI22x1_ASAP7_75t_R 2
        XNOR2x1_ASAP7_75t_R 6 BUFx2_ASAP7_75t_R 2 HB1xp67_ASAP7_75t_R 4
    }
    config {u_config.table_write* u_config.table_entry*} {
        SDFHx1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 12 AOI22x1_ASAP7_75t_R 2
        OAI22x1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 2 HB1xp67_ASAP7_75t_R 4
    }
    bank {u_bank.*} {
        SDFHx1_ASAP7_75t_R 10 INVx1_ASAP7_75t_R 8 NAND2x1_ASAP7_75t_R 8 NOR2x1_ASAP7_75t_R 8 XNOR2x1_ASAP7_75t_R 2
        BUFx2_ASAP7_75t_R 2 HB1xp67_ASAP7_75t_R 4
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
