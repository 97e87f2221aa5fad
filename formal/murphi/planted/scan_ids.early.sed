s/  owed_left > 0 & offer_left = 0 & !held$/  owed_left > 0 \& offer_left = 0/
