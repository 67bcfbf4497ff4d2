# settings of the place-and-route program's repair, stored in the database at the floorplan so that
# every later stage keeps them: the repair stopped early wherever one path looked out of reach (its
# message RSZ-9960) and left the rest unmended, so it goes on to close every end within reach, at
# high effort; at the top, where the cells take a small share of the area, it also trades more area
# for a shorter path (a tenth of the default ratio); every port keeps a buffer of its own, which the
# repair at high effort otherwise takes out where it does not pay and sign-off's port_buffers wants
set_opt_config -close_reachable 1 -effort high -keep_port_buffers 1
if {[[ord::get_db_block] getName] eq "daroca_eps"} {
    set_opt_config -area_per_period 10
}
