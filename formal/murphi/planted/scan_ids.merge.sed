s/    owed_left := owed_left + k;/    owed_left := k;/
