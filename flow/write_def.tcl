# Database to DEF, for the tools that read DEF

read_db $::env(FLOW_DB)
write_def $::env(FLOW_DEF)
