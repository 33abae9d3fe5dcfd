# KIT AND TILE VIEWS
set sram_masters {fakeram_256x128 fakeram_256x64}

proc read_physical_views {} {
    global tech_lef cell_lefs platform_dir sram_masters
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach sram $sram_masters {
        read_lef $platform_dir/lef/$sram.lef
    }
    read_lef $::env(TILE_LEF)
}

proc read_slow_views {} {
    global slow_libs platform_dir sram_masters
    foreach lib $slow_libs {
        read_liberty $lib
    }
    foreach sram $sram_masters {
        read_liberty $platform_dir/lib/NLDM/$sram.lib
    }
    read_liberty $::env(TILE_LIB_SLOW)
}

# The slow and fast corners of the tree and the routing. The SRAMs have one
# typical view, which serves both.
proc read_corner_views {} {
    global slow_libs fast_libs platform_dir sram_masters
    define_corners ss ff
    foreach corner {ss ff} libs [list $slow_libs $fast_libs] tile [list $::env(TILE_LIB_SLOW) $::env(TILE_LIB_FAST)] {
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
        foreach sram $sram_masters {
            read_liberty -corner $corner $platform_dir/lib/NLDM/$sram.lib
        }
        read_liberty -corner $corner $tile
    }
}
