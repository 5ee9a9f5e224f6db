# One script of the flow applied to a saved database, for a database built before the script joined its stage.
read_db $::env(TFE_DB_IN)
source $::env(TFE_DB_SCRIPT)
write_db $::env(TFE_DB_OUT)
