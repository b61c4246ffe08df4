# The north-west lane moves one site east in the ECO'd top.
s/^\( *- u_lane0 fde_lane + FIXED ( \)27216 /\127270 /
