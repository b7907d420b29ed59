# SPARE CELLS
# The base carries spares for a later metal-only change. Each group sits at the
# median of the cells that its patterns name, and holds twice its share of the
# roll-off cones as synthesized onto the spare masters alone. The grid covers
# the rest of the standard-cell area outside the macros and the exclusive
# regions, and must give exactly the stated number of points.
set spare_masters {
    SDFHx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
    OAI22x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R
}
set spare_ties {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}
set spare_groups {
    ingest {u_ingest.hold_frame* u_ingest.hold_valid* u_ingest.port_stalled* u_ingest.ready* u_config.swap_command*
            u_config.register_command*} {
        SDFHx1_ASAP7_75t_R 4 INVx1_ASAP7_75t_R 5 NAND2x1_ASAP7_75t_R 12 NOR2x1_ASAP7_75t_R 12 AOI22x1_ASAP7_75t_R 2
        OAI22x1_ASAP7_75t_R 5 XNOR2x1_ASAP7_75t_R 5 BUFx2_ASAP7_75t_R 2 HB1xp67_ASAP7_75t_R 4
    }
    buffer {u_ebuf.frame_flags*} {
        SDFHx1_ASAP7_75t_R 16 INVx1_ASAP7_75t_R 9 NAND2x1_ASAP7_75t_R 24 NOR2x1_ASAP7_75t_R 24 AOI22x1_ASAP7_75t_R 4
        OAI22x1_ASAP7_75t_R 10 XNOR2x1_ASAP7_75t_R 9 BUFx2_ASAP7_75t_R 2 HB1xp67_ASAP7_75t_R 4
    }
    config {u_config.table_write* u_config.table_entry*} {
        SDFHx1_ASAP7_75t_R 8 INVx1_ASAP7_75t_R 4 NAND2x1_ASAP7_75t_R 10 NOR2x1_ASAP7_75t_R 10 AOI22x1_ASAP7_75t_R 2
        OAI22x1_ASAP7_75t_R 4 XNOR2x1_ASAP7_75t_R 4 BUFx2_ASAP7_75t_R 2 HB1xp67_ASAP7_75t_R 4
    }
    bank {u_bank.*} {
        SDFHx1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 4 AOI22x1_ASAP7_75t_R 2
        OAI22x1_ASAP7_75t_R 2 XNOR2x1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 2 HB1xp67_ASAP7_75t_R 4
    }
}
set spare_grid {
    pitch_x 40.0 pitch_y 25.0 points 12
    masters {
        SDFHx1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 HB1xp67_ASAP7_75t_R 1
    }
}

# CLOCK TREE
# With the spares as sinks the tree builder hung seven table gates on one
# trunk net, which read 89 ps of slew at their clock inputs at SS from the
# placement and 60.4 ps at TT once routed, over the clock check's 60 ps
# (release 1.3: 76 and 58.3 ps). A gate's hook stops below a net that passes
# 80 ps there.
set macro_hook_slew 80
