# Model whose VSS is a power pin
/pg_pin("VSS")/,/}/s/primary_ground/primary_power/
