; ----------------------------------------------------------------------------
; label_range.uc  Refused: a branch to a label past the store
; ----------------------------------------------------------------------------
; expect: bundle address 512 is outside the store
; expect: label 'far' at 512 is out of range

.handler TEST GETS base=0x1e0 noprefetch

.start 0
        br    to=far always

.at 32
far:
        nop   end
