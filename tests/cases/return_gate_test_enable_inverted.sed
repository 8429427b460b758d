# Mutant 25 of the top's draw (signoff mutants, seed 0): the test enable of
# the extractor's return-register gate for slice 0 inverted
s/\.test_enable (test_enable),/.test_enable (s == 0 ? !test_enable : test_enable),/
