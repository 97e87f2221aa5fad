/^procedure pass(/,/^end;/{/^  register_tag := ring\[i\].id;/d}
/^rule "control channel releases the head slot"/,/^end;/s/^  lost := head_count();/  if is_message(ring[0].kind) then\
    register_tag := ring[0].id;\
  end;\
&/
