# Bad input of the return gate's proof: slice 0's return register opens on
# every other slice's return instead of its own, which changes the records
s/\.enable      (flight_valid & (flight_slice == s)),/.enable      (s == 0 ? flight_valid \& (flight_slice != s) : flight_valid \& (flight_slice == s)),/
