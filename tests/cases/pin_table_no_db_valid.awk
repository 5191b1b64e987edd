# A DEF or LEF of the top without pin db_valid. The DEF's pin count is lowered to match, so that only the
# missing port is wrong. The pin table must fail on it.

/^PINS [0-9]+ ;/ { in_pins = 1; print "PINS " ($2 - 1) " ;"; next }
/^END PINS/ { in_pins = 0 }
in_pins && $1 == "-" && $2 == "db_valid" { dropping = "def" }
dropping == "def" { if ($NF == ";") dropping = ""; next }

$1 == "PIN" && $2 == "db_valid" { dropping = "lef" }
dropping == "lef" { if ($1 == "END" && $2 == "db_valid") dropping = ""; next }

{ print }
