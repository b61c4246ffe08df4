# LIBRARIES
# The kit's cells at one corner, then the macros' views for it. One corner a session,
# since with several loaded every view takes the slow corner's clock-to-output and the
# clock arrivals mix.
set corner $::env(HANDOFF_CORNER)
set cells [dict get {SS WC TT TC FF BC} $corner]_NLDM_LIB_FILES
foreach library [concat $::env($cells) $::env(HANDOFF_MACRO_LIBS)] {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
