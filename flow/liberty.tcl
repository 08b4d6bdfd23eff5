# Slow corner views, from the timing view table

foreach library [timing_views slow] {
    read_liberty $library
}
source $platform/setRC.tcl
