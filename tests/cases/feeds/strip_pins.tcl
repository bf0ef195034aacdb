read_db $::jessamine::odb
set net [[ord::get_db_block] findNet $::jessamine::net]
foreach port [$net getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
write_db $::jessamine::out
