; ----------------------------------------------------------------------------
; branch_place.uc  Refused: a branch on fields at two positions
; ----------------------------------------------------------------------------
; expect: b's position must equal a's
; expect: does not fit the 2-bit field

.handler TEST GETS base=0x000 noprefetch

.start 0
        br    to=done eq a=r0:32 b=cx:0 len=7
        br    to=done ne a=r0:39 b=imm imm=4 len=2
done:
        nop   end
