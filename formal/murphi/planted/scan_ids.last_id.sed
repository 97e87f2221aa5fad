/^rule "dec reset"/,/^end;/{/last_id := register_tag;/d}
