read_db $::env(VIEWS_ODB)

write_abstract_lef $::env(VIEWS_OUT)
