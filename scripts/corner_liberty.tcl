# Reads the standard cells' Liberty of one corner and the SRAMs' typical
# view, which serves every corner. Returns the SRAM instances and masters.
proc read_corner_liberty {platform corner block} {
    source $platform/liberty_suppressions.tcl
    foreach vt {LVT RVT SLVT} {
        foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                SEQ_${vt}_${corner}_nldm_220123.lib] {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
        }
    }

    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set macros [$inst getName] [$master getName]
        }
    }
    foreach master [lsort -unique [dict values $macros]] {
        read_liberty $platform/lib/NLDM/$master.lib
    }
    return $macros
}
