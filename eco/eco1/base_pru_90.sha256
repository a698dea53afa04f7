7726f7d6c27b203516956b5c537907ee49bd5aa3a357a7fb79958dddb0f052ca  pru_90 base record, final DEF of the --record run on a7c3eec
