/^  last_id: id_t;/a\
  last_known: boolean;
/^  last_id := IDS - 1;/a\
  last_known := true;
/^  last_id := t;/a\
  last_known := true;
/^  last_id := register_tag;/a\
  last_known := false;
s/  if k >= 1 & k <= /  if last_known \& k >= 1 \& k <= /
