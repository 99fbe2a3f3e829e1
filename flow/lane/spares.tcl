# SPARE REGIONS
# The partition's own logic fills its whole core, so groups cover all of it.
proc spare_regions {} {
    return [list [core_region]]
}
