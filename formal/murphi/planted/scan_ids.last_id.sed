/^rule "dec reset"/,/^end;/{/last_valid := false;/d;/undefine last_id;/d}
