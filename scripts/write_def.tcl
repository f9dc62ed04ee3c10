read_db $::env(RSC_DB)
write_def $::env(RSC_DEF)
