# A saved stage as DEF, for the checks that read DEF
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
