read_db $::env(VIEW_DB)
write_def $::env(VIEW_DEF)
