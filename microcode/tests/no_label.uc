; ----------------------------------------------------------------------------
; no_label.uc  Refused: a branch to a label that is not defined
; ----------------------------------------------------------------------------
; expect: label 'nowhere' is not defined

.handler TEST GETS base=0x000 noprefetch

.start 0
        br    to=nowhere eq a=r0 b=imm imm=1 len=2 end
