diff --git a/model/make_cases.py b/model/make_cases.py
index 15aea25..2ea672b 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -137,6 +137,17 @@ def random_channels(rng, level=32767):
             for _ in range(CHANNELS)]
 
 
+def coherent(rng, base, spread):
+    """One pattern times +-1 with a little spread, which is as coherent as data
+    gets, so the lane accumulators reach their limits."""
+    def source(gate):
+        sign = rng.choice((-1, 1))
+        return [(max(-32768, min(32767, sign * real + rng.randint(-spread, spread))),
+                 max(-32768, min(32767, sign * imag + rng.randint(-spread, spread))))
+                for real, imag in base]
+    return source
+
+
 # Case recording
 
 class Case:
@@ -804,30 +815,20 @@ def case_saturation():
     pattern = [(case.rng.choice(levels), case.rng.choice(levels)) for _ in range(CHANNELS)]
     step_edge = [(32767, 32767)] * 7 + [(-32768, -32768)]
 
-    # A training set of one snapshot times +-1 is as coherent as data gets,
-    # so the accumulators reach their limits.
-    def coherent(base, spread):
-        def source(gate):
-            sign = case.rng.choice((-1, 1))
-            return [(max(-32768, min(32767, sign * real + case.rng.randint(-spread, spread))),
-                     max(-32768, min(32767, sign * imag + case.rng.randint(-spread, spread))))
-                    for real, imag in base]
-        return source
-
     quiet = lambda gate: random_channels(case.rng, 300)
 
     case.comment("full-scale inputs, coefficient extremes")
     case.commit(extremes)
-    case.pulse(coherent(pattern, 0), 22)
+    case.pulse(coherent(case.rng, pattern, 0), 22)
     case.commit(steering(0.0))
-    case.snap(coherent(step_edge, 200)(0), strobe=True)
+    case.snap(coherent(case.rng, step_edge, 200)(0), strobe=True)
     case.drain()
     assert case.read(ADDR_STATUS) == 4
     case.write(ADDR_STATUS, 4)
     case.read(ADDR_STATUS)
 
     case.comment("full-scale step across the array, identity steering")
-    case.pulse(lambda gate: coherent(step_edge, 200)(gate), 21, strobe=False)
+    case.pulse(lambda gate: coherent(case.rng, step_edge, 200)(gate), 21, strobe=False)
     case.snap(quiet(0), strobe=True)
     case.drain()
     assert case.read(ADDR_STATUS) == 4
@@ -843,6 +844,70 @@ def case_saturation():
     return case
 
 
+def case_saturation_reads():
+    case = Case("saturation_reads", 202)
+    reset_start(case)
+
+    # Each part draws from its own generator, so a change to one part leaves
+    # the data of the others as they are.
+    noise = lambda gate: random_channels(case.rng)
+
+    # Near broadside the blocked channels carry little of the wave, so its
+    # alpha steps are large.
+    wave = Scene(case.rng, 0.0, 0.15, 14000.0, 20.0).snapshot
+    two_wave_rng = random.Random(2)
+    near = Scene(two_wave_rng, 0.0, -0.05, 32000.0, 300.0)
+    wide = Scene(two_wave_rng, 0.0, -0.52, 16000.0, 300.0)
+    two_waves = lambda gate: [(to16(a[0] + b[0]), to16(a[1] + b[1]))
+                              for a, b in zip(near.snapshot(gate), wide.snapshot(gate))]
+    quiet_after_waves = lambda gate: random_channels(two_wave_rng, 62)
+    coherent_rng = random.Random(145)
+    levels = (-32768, 32767)
+    pattern = [(coherent_rng.choice(levels), coherent_rng.choice(levels)) for _ in range(CHANNELS)]
+    loud = coherent(coherent_rng, pattern, 2000)
+    quiet_after_loud = lambda gate: random_channels(coherent_rng, 62)
+
+    # STATUS is read once the samples of each pulse have left, when no gate is
+    # in flight. A saturating pulse is followed by a clear, and the quiet pulse
+    # after it must leave SATURATED clear.
+    pulses = [("32 gates of full-scale noise", noise, 32, False),
+              ("13 gates of a plane wave near broadside", wave, 13, False),
+              ("21 gates of the plane wave", wave, 21, False),
+              ("28 gates of two strong waves", two_waves, 28, True),
+              ("19 quiet gates", quiet_after_waves, 19, False),
+              ("24 gates of coherent full-scale data", loud, 24, True),
+              ("19 quiet gates", quiet_after_loud, 19, False)]
+    reads = []
+    for index, (text, source, gates, clear) in enumerate(pulses):
+        case.comment(text)
+        if index == 0:
+            case.pulse(source, gates)
+        else:
+            case.pulse(lambda gate: source(gate + 1), gates - 1, strobe=False)
+        following = pulses[index + 1][1] if index + 1 < len(pulses) else noise
+        case.snap(following(0), strobe=True)
+        case.drain()
+        reads.append(case.read(ADDR_STATUS))
+        if clear:
+            case.write(ADDR_STATUS, 4)
+            reads.append(case.read(ADDR_STATUS))
+
+    assert reads == [0, 0, 0, 4, 0, 0, 4, 0, 0], reads
+    saturating = [any(e["saturated"] for e in case.log(pulse)) for pulse in range(1, 8)]
+    assert saturating == [False, False, False, True, False, True, False], saturating
+
+    # The last alpha steps of the noise and of the coherent pulse in every
+    # lane have a smaller exponent than the first steps that follow in the
+    # same lane.
+    def alpha_exponents(pulse, gate):
+        return [r[4] for r in case.log(pulse)[gate]["requests"] if r[0] == 0]
+
+    for lane in range(4):
+        assert alpha_exponents(1, 28 + lane)[-1] < alpha_exponents(3, lane)[0]
+        assert alpha_exponents(6, 20 + lane)[-1] < alpha_exponents(7, lane)[0]
+    return case
+
+
 def case_permutation():
     case = Case("permutation", 111)
     reset_start(case)
@@ -1458,10 +1523,11 @@ def case_direction_slots():
 
 CASES = (case_workload, case_regmap, case_direction, case_short_pulses,
          case_ingress, case_core_reset, case_reg_reset, case_control,
-         case_zero_den, case_saturation, case_permutation, case_weight_flags,
-         case_gate_overlap, case_clear_race, case_backlog, case_late_gates,
-         case_meetings, case_control_w1, case_control_random, case_control_take,
-         case_control_resets, case_control_direction, case_ring_reset, case_direction_slots)
+         case_zero_den, case_saturation, case_saturation_reads, case_permutation,
+         case_weight_flags, case_gate_overlap, case_clear_race, case_backlog,
+         case_late_gates, case_meetings, case_control_w1, case_control_random,
+         case_control_take, case_control_resets, case_control_direction, case_ring_reset,
+         case_direction_slots)
 
 
 # Generation and checking
diff --git a/tb/wragby_gsc_tb.sv b/tb/wragby_gsc_tb.sv
index 222089b..bacc699 100644
--- a/tb/wragby_gsc_tb.sv
+++ b/tb/wragby_gsc_tb.sv
@@ -1071,7 +1071,7 @@ module wragby_gsc_tb;
       "control":      split_names("control control_w1 control_random control_resets control_direction");
       "ingress":      split_names("ingress permutation");
       "short_pulses": split_names("short_pulses backlog late_gates");
-      "numeric":      split_names("saturation zero_den");
+      "numeric":      split_names("saturation saturation_reads zero_den");
       "gaps":         split_names("direction short_pulses saturation core_reset");
       "weights":      split_names("weight_flags gate_overlap clear_race");
       default: ;
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index df6b9f5..b3162af 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -153,6 +153,15 @@ Case                   Content
 ``saturation``         full-scale inputs with coefficients at 0x8000 and 0x7FFF,
                        coherent data that saturates the lane arithmetic,
                        SATURATED set, cleared and left clear by quiet data
+``saturation_reads``   STATUS read after every pulse once its samples have left:
+                       32 gates of full-scale noise, 13 and 21 gates of a plane
+                       wave near broadside, 28 gates of two strong waves, 19
+                       quiet gates (values below 64), 24 gates of coherent
+                       full-scale data and 19 quiet gates. Each saturating
+                       pulse is followed by a clear, and every other read
+                       expects SATURATED clear. After the noise and after the
+                       coherent data, the first alpha steps of each lane have
+                       larger exponents than the last steps before them
 ``permutation``        a different gain and phase per channel and distinct I and
                        Q, so a swapped channel, beat or I/Q half changes the beam
 ``weight_flags``       a 52-gate pulse and a full pulse, each followed by a
diff --git a/tests/cases/saturation_reads.exp b/tests/cases/saturation_reads.exp
new file mode 100644
index 0000000..caff8cf
--- /dev/null
+++ b/tests/cases/saturation_reads.exp
@@ -0,0 +1,164 @@
+// generated by model/make_cases.py, do not edit
+// pulse 1
+00000000fffe8d640040aa05
+00000001000297140015dc8b
+00000002fffb63a4ffe1acdb
+0000000300162da3000e1978
+0000000400020cc90014b0be
+00000005fffdd8f800108b1b
+000000060018d5a70001a8ea
+000000070005a686fff3d8c6
+000000080016982f00120d79
+000000090037e251fff57602
+0000000affea219900097e90
+0000000bfff6c62affea42a6
+0000000c00086cde0015870f
+0000000d001ef847000bec1a
+0000000e00159ef4ffe9603c
+0000000fffc405dc00108512
+0000001000081d62ffde57ba
+000000110028b1fcffeccc5a
+000000120003e49c000d4748
+00000013ffe98c8a0002c5a7
+000000140006a846000844fd
+00000015fffe2ff10003d321
+00000016ffd14c9600122653
+000000170028d12400029814
+00000018ffea357affd6cc7b
+00000019fff6ac2d002264a6
+0000001affd5c5130014a059
+0000001b001fd41b00053104
+0000001cfffaee7a0004fa07
+0000001d000705baffe96612
+0000001effdfb395fffb9716
+0000001f001b62fbffcdd372
+// pulse 2
+000000000003610000039300
+00000001fff7ac0000284c00
+00000002fffc28000005ae00
+00000003006aff000015bc00
+000000040052de00ffce6700
+00000005ffca8f0000082600
+0000000600552800ffee5700
+00000007001fa400004b5e00
+00000008ffd93800002aa700
+00000009ffe0e7000012b800
+0000000a00399600002cc600
+0000000bfff63e00fff00500
+0000000c00179b00ffa4d200
+// pulse 3
+00000000fff88277fff79ca6
+000000010002772b00020db5
+00000002fffd6cc5fff6adc2
+00000003fff4e335fffeae15
+00000004fff616acfff32479
+00000005fffa0e95fff29ac9
+00000006fff34979fff32e84
+00000007fff822bf000b2a82
+0000000800092931fff07eb0
+000000090006d709ffe62efd
+0000000a0014d5abfff78f31
+0000000bfffff772fffe9b05
+0000000cfffcfc65000944d8
+0000000d00143175ffffa82b
+0000000e00039311fffbf29d
+0000000ffffac36effef9de6
+00000010fffc3433000345e8
+00000011fff7ef3efffc0f08
+00000012fffa8b7fffff0a39
+00000013ffffe47e00014443
+000000140004c99c00184bf7
+// pulse 4
+0000000000436ae1ffb803d5
+0000000100a390edffc9d404
+00000002004daae7000caa7c
+00000003ffdffa9b004e6229
+00000004ffebaf63008f2945
+00000005ff7a0777ff9a3939
+00000006ffa71e3dffea53c3
+00000007003b8f560076e004
+00000008ffad3298ffedcc60
+00000009001155ba005c9ddb
+0000000affae76f9007d9e36
+0000000b00777463ff7a9cf6
+0000000cffb0449a0000f2c0
+0000000dff6d69d8ff79936e
+0000000e003363bb004a441b
+0000000fffe5426cff96db40
+00000010ff96e8b1ffbf0871
+00000011000a3fde0005e9e7
+00000012fff719f9002991fc
+00000013ffec77f0ff96d45d
+00000014ffe1bd02004d4413
+00000015ffab80900005169e
+0000001600106cf1005acf63
+00000017ff962030ff779422
+00000018ffb153ef005e8aca
+00000019ff962671ff9276d9
+0000001a011c0157007ace21
+0000001bff91f776ffdfd526
+// pulse 5
+0000000000003728fffff188
+00000001fffff44900002248
+00000002fffff1c8ffffc1d0
+00000003ffffef08000227e4
+00000004000037a900000bba
+00000005ffff67b8fffeeb4a
+00000006ffffeda6fffff352
+00000007000025b3000013a2
+00000008ffffb5cb00001874
+00000009fffdf4b10000bab5
+0000000a00009abfffff3935
+0000000b00001a2500004405
+0000000c000059e0ffff4c8c
+0000000d00006f9cffff8ddf
+0000000efffff1c4ffff1172
+0000000f0000168cffffce45
+00000010ffff3bdd00003814
+0000001100013c10ffff89a6
+0000001200004efb00002d1c
+// pulse 6
+00000000ffd1bb8dff0b5e55
+000000010005ab9a008d1b9e
+000000020008210e0082ad92
+00000003ffc6ca29fd1fcabe
+0000000400477fc500ebda55
+00000005ffe93021fff8986e
+00000006008968ee00b52424
+00000007ff08e97bffa27478
+00000008015eea6afff653bb
+00000009021ef0bc004ba38a
+0000000afaaa684fffdc34ef
+0000000b00013abc014a99c9
+0000000c0174811601a7cc66
+0000000dfdc28f2b00ef8994
+0000000e0255ac00fff2ca11
+0000000f00ac11d7016a1117
+00000010fd85485001257b43
+0000001103524f96fe631a3c
+00000012018a92f1fd7a6789
+000000130194e600fffa4ca8
+0000001401925bb7fff34dc3
+00000015fe6a5bc30005a5e8
+000000160194d45cfffdb4b2
+00000017fe6a231800014c7e
+// pulse 7
+00000000ffffe504000080eb
+0000000100000466ffffa8d8
+00000002000005a4ffffe99f
+00000003ffff0fa200011cb5
+0000000400007a97ffffd886
+00000005ffff2fde000085b0
+0000000600000ab700000742
+000000070000331200002fcc
+0000000800002698ffff76f0
+000000090000508b00002c75
+0000000a0000d0c8fffffe49
+0000000b0000590a00001418
+0000000c000069fcfffe8c47
+0000000dfffed4cb000085f9
+0000000e00010cfd00001569
+0000000ffffeeffe00014d98
+00000010ffff178f00017f6b
+000000110000388efffee457
+00000012000058cd0000b29b
diff --git a/tests/cases/saturation_reads.stim b/tests/cases/saturation_reads.stim
new file mode 100644
index 0000000..b525054
--- /dev/null
+++ b/tests/cases/saturation_reads.stim
@@ -0,0 +1,187 @@
+// generated by model/make_cases.py, do not edit
+070000060000000000000000000000000000000000000000000000000000000000000000
+050000100000000000000000000000000000000000000000000000000000000000000000
+// 32 gates of full-scale noise
+010000017d10e26ce731f991927826e862a4670f9cc15b01e4564bc751a1e56b45657018
+01000000dabdb3200ab4977e71727c0f023964d492d0ff4459f76e0d73c2c1be4df6274f
+010000001dc6338f5f16f9bff0f8e5633738c147e741bfe2da84ed0d057b85f393ce428b
+01000000d0ebfb3032eb51984876313fe3a2449632f19d616b84fc1515882c3fe23d18f3
+010000001ac4c1f800f17fb61369d6752366b5c7a96c47a3261487bfb8dfe57332a530b3
+01000000e020d0487fedb3d6c5a78d80637d6e84d80531a49bec87f2c4736121dec56efc
+010000005adc7fca9297021a530b6f5aac4ae97e3bf0e3ba44748338acc97e1b86909f8c
+010000009ec1204195ae55feea528a12f7e5aa6768647085a548f3127101d877fcb6f7ef
+01000000fdc519fabcf000a87de944deb33e65f1ffe2e1851f09ce3879a03e284019494f
+01000000ee1ef4892eeaf9b1726c2e069aa8e6d16e21cc043c1355ec0e9ef0eb7bb9bd7b
+01000000e75cc76e13e52ca697202ff362c68a82e47ed0b7e5771a69037de333aa403e9f
+01000000c06a117a66c83bbf45da9949c769a7bd4f8923c993b91a1887588af9c80e4acf
+0100000066f5ee72e7298b17f97c123b31766734ed385334e03c057a26acd88e07495a5a
+0100000043093a3cd57e64f03b0813e21ea0e69df8982a43ee5aa0d030622c67e9818992
+01000000784cfbd756f5048f9652fee0f112d9bc3c99f176a7fbacf30b63e3025da843b2
+01000000f9699fe98b773aebe85d067e2fec133c21a3415da6899a8baef47e3c824ca203
+01000000f8835e70bc85c8f6cda6875f6da5887de46b39302f8bcf5e5f8fe605e6192f53
+0100000062ae9f467a1d9e89eb3d355629de3b47c50f8f9b780e083a3b1818dd7cfc02e2
+01000000a17631860e1b560396c4ab03c3d0338346bb0c95fafdc1b673a4cf255bbe7403
+01000000a1db566c57e0ea4243031588a53e02728ce9a7f1a032341ef6e1b771da63d454
+0100000028f34803d6679a8b2a4a51d3cb1e82e3f932a9dffad3455188a152e31b288316
+010000000795c496e158b3eb37234d0bbe25e90dc4ad048f3e338c201ec0d097ffb03413
+01000000cb111e20910d476d8b2e8ef99920370a1741fe68932f605e447a60afaf6d63e5
+0100000044b26a4cd7fb39adc7ef0afb5814bc3670239a835cc6bb541eb771d772991958
+01000000991a9e21782bf7c3af9e157d5dd4bacd2fe0decc554b881d331bdb0c45782300
+0100000058ee791d5beec485d65d72991b23f598d6a5d27d4f67b6d04e18f2f7ee1d324b
+010000005f11d07c8413b078af3e4bc846e719258b264bf772b1717a99de040248b9efb8
+0100000025aaf3cc193a2414fd646c75549495c678a8b3f464bcba1364fbdf828bd47b41
+01000000514a3a2949e6a49aa5c6d15d574adb36d5ff5d9de9873aa20656e8650915e170
+010000002227d7130c11925b1315f32fe996d13b1e22dfc337b02a1ab1b8bb05f5fc435b
+01000000693f0abe0e7fd03398e140e37e689bcba14558861e8d518656b688618849e396
+0100000070620a41b4dc84cabcb6a78688db90162500e2d6ee9e70961b0b1a322f5a9c79
+01000001014c04e901ee04d3029b04800354040503d8039e046002fd04bd025704e70167
+060000200000000000000000000000000000000000000000000000000000000000000000
+040000000000000000000000000000000000000000000000ffffffff0000000c00000000
+// 13 gates of a plane wave near broadside
+01000000e2e020bbe83f249bedcc27bef3eb29fcfa7d2b4700eb2ba507792af90da52969
+01000000f9930338f9e203fbfab30507fb9205bafc52066ffd6006c5fe4a06fdff880747
+0100000056d24cf7612f3f0169c22fca6f7c1f7e72f80e7e73f2fd2e7208ebdc6dcadb14
+010000006681fe6c6533ef35618ce0435b93d20c53cfc4ef4a1db91b3e77aee031b8a65b
+01000000ca99eb1bc800f34dc6c4fbcfc6e60455c80d0cebca87151dce671cb1d33d23ed
+0100000057951d335b130f945c3f01d65b8df42658b2e68a53f3d9664d56cd9844d2c26e
+01000000f4f1560f01e056d70ecb55941ba1523f276b4d3c32a346713c983e22453a3465
+01000000c5b11263c9271b09cdd02301d3882a19da6d303ae200355bea2e3942f2f83bdc
+01000000d95f00cad9e00647db8a0c13dd961167e08b1627e4411acae8a21e89ed6b21be
+010000001d2247cc276242a330f03c00396633f4407b2ac5463d20b04a6116074cb90a50
+01000000ff99ebfffc82ec5af9cbed08f70fee52f458f004f1f8f1b8f029f407ee7ff6af
+010000004613b8d13accaf042e18a76e202da17111d49d8202c39c1ff3ed9cb2e52e9f87
+01000001f59fd0a3eeb7d29ce811d5a5e20ed9b2dcbfdea0d809e439d464ea96d1b0f140
+0600002d0000000000000000000000000000000000000000000000000000000000000000
+040000000000000000000000000000000000000000000000ffffffff0000000c00000000
+// 21 gates of the plane wave
+0100000005fd0fa908640e830a260d330c200b4d0d9c09730ef3074b0ff204cf108d02a2
+010000000b2dcd050361cbecfb94cc12f3d1cd4bec79cfcee55fd309dee3d7a5d974dd3d
+01000000da70e625d715ec4ed489f2a1d317f93cd261ffd4d30d06acd4880d5cd7211385
+01000000f628bef9ec94c109e33dc4aedae1c9aad311cff1cc9cd720c6d4df61c2a6e821
+01000000049ecb88fcaecb76f4c2cc8bed31cee1e616d231dfa4d672d9e6dbdcd4dce1e3
+01000000ed29bd56e38ac0dcda80c5ccd22ecc04cb14d37ac4cedc15c024e538bcceeefd
+01000000d2cd15e6d6ab1c89db662250e0e8276ae74e2b7eedf12ebbf528311bfc9e3204
+0100000034f0e13b2f9dd9ad2973d2f32238cd351a48c8a711aec55808d4c351ff9fc2c0
+01000000382cc6992efdbece2488b8791973b3d90df4b0db01e5afaff5c8b050ea04b2b8
+0100000048a7098d4974fe9d485bf38a459de9024184dedf3bd4d55d34a5ccff2c6ac58d
+010000000263fa560183fa2b0081fa0cffb3f9c8fed9fa20fdb9fa48fd08faa3fc52fb45
+01000000d39e2af3da9330f2e27e35f9eabb39e0f3933c8cfcc73d9d06293d4b0f293bb2
+01000000663836f56d3926f571e3163d73dd05047379f3b5707de27a6a95d21162bdc2a2
+0100000018a0f7121715f3871502f026125ced470f49eab90bf5e8d40865e70c04bae63c
+010000000d69b4ff01fbb3d4f69ab47ceb89b6b1e0d9bac4d6a0c005cd8dc6e3c5c2cf12
+01000000d55b08d4d7200f3ed9f8150ddd8d1a8fe1ac1f7ce6db238dec6826ccf28c2982
+01000000d0c0ba5bc6adc205be0fcb67b6ead5e2b188e13dadb0ed4eabb2f9d0abd0066a
+01000000c843d1d4c1d8da91bd1ae423b9bcee7db7cdf964b78b041cb9000ef1bbfb195b
+01000000fca70476fd5604e9fe3b053efeda0583ffd005920095059f01600566023b0530
+01000000d69e7b2ce96f7ffffcf27fff10597fff23827d0935c2767d46f16ce4565a614d
+0100000152b999045e52b2fb5ef0cfea5797e26a456ff1183065f51d204eea4c16e9da51
+060000420000000000000000000000000000000000000000000000000000000000000000
+040000000000000000000000000000000000000000000000ffffffff0000000c00000000
+// 28 gates of two strong waves
+010000007fffd8ab7ffffae4606d070b43fdfff637c3f3203b71e1725520dc687a3fdf71
+010000007fff50cd7fff7fff7fff7fff4ec87fff207a7b74108f49f81ada19d83f98f512
+0100000080007fff80007c2f80006d7a80005f1680004c9982d943dc88243c7d8d4536d5
+01000000e1807fffd12d7c01cc32688bcfd05a94d95d5902e3c65f7ae6fb6f94e4187fff
+0100000080e0a3ff80009d14800090e3800080958000800080008000882b8000a3328000
+01000000ffff17c1cc77392d8000364c80002f358000f4ca80009aa38000800080008000
+010000007fff45ab7fff7fff7fff7fff7fff7fff5ccd7fff28cc7fff03977ffffb2366ab
+010000001e6c2453ff004f48c9cb6150917e594680003748800000578000c2698000928c
+010000007fff328f75366e273ea07ffffedc7fffc42d7d1e9efb466a99c50a93b209d0b5
+010000000ab725742a294bad341f79ef20837ffffb9c7fffc2997fff84c07fff80007fff
+010000007fffb8937fffe5617f87fcf74bc8f82927d4d838168fad022500827f48008000
+0100000080004d528000330b80001b8d800007e888effe5d9bd7fd79a38d0573a0980bd8
+010000008000800080008000892a800092dc8000a0988000a53c886fa90691aeab9f96c7
+010000005614f97264f93270505c702b22617fffe4577fffa9317fff800063c880002720
+0100000080002b3480000e388000eb3c8000c2ad80009b4c8000838e8ea38000a8bd8000
+01000000ee10cc39d93fc8eecd19b98cc53fa4c1cef18945dd8f8000f864800011488000
+01000000f9ba0263fc3705110168072d00690ca5ff481439fa3e14a3f40815bbeb821233
+01000000dce93b3ed70e4085d1b34921c7b84c1bbd8f4677b5ed4455ac5339faa5682e4a
+01000000e11eaadef13980001c058000575680007fff80007fff80007fffb6997ffff612
+0100000052fb2b414c675fc62ea87ffffd797fffc3737fff8b957fff8000521780001e1a
+01000000800054ef80003d9880002197800000888000e0c88000c97a8796b8539640b2a7
+01000000d788fffffa8bffff6c69ffff7fffffff7fff265a7fff7fff7fff7fff7b997fff
+01000000c1108000d47a8000d5d29c04c675baceaae7c9338c66c0808000a7a4800085e2
+01000000dac969d7de237a0dd3417fffc1f47fffaaae7fff91657fff80007fff80007fff
+01000000800015518000e8198000c1bb8000ad7da881aeb1c426c5c8cf79e335c5ac02d8
+010000007fff72ca7fff7fff7fff7fff779f7fff4a087fff31e87fff258f7695297f56af
+010000008000f4318000d6908000be448bd8b2b29dc3b056a864b510a8c6bd699d73c26a
+010000010022ffe3ffefffc4002affd9ffd9ffd50018ffef001bfffd002100100039fff5
+0600005e0000000000000000000000000000000000000000000000000000000000000000
+040000000000000000000000000000000000000000000000ffffffff0000000c00000004
+030000000000000000000000000000000000000000000000000000000000000c00000004
+040000000000000000000000000000000000000000000000ffffffff0000000c00000000
+// 19 quiet gates
+01000000003a000b001dfff50033ffcf0010ffdf00020037fff5ffdffff0ffedffddffde
+01000000fff7ffc5fff4ffcb002c00190015fffbfffbfff0ffc40013ffc5003effeafffe
+01000000ffdbffcc000efff2fff6ffe0ffe8000efffe0038fffd0002ffd8ffcb0034ffd2
+01000000002b0027ffc3ffdcfffeffcc003d000dffce0010fff6ffeafff7ffcb003efff0
+010000000027ffdaffd4002cffd3002effda0035ffcaffe0ffe6000bffe2ffd50011ffea
+01000000ffe20035003a001bffe9ffc5ffd7002affe50037ffd2ffc8ffc6fff9002c0005
+010000000033002a003cfffd00330026ffd8ffec002b000f002fffce001dffdb0030fffd
+01000000ffde001cffc4ffe0ffffffefffdd0022fff6002cffdaffcf002effc4ffc5ffd9
+01000000ffe0ffe4000d00120031002d0001ffe20023003affeeffc80027ffe3001b0036
+010000000005ffd10011fff7000b0028ffc9ffe40027fff6001d001b0014ffebffd7002d
+01000000000a0000ffd7001e0001fff00021ffde0019ffccffd40016002c000dfff00034
+0100000000080027fff5fffeffffffc2ffd5fffefffb0026ffd2000400150026ffd6ffd8
+01000000002cffd6ffe4fffb0022ffcf000f002bffdfffc70025001b00140012002a0021
+01000000003b001000120004ffe4ffe4ffc8ffe4ffd3ffe1ffdcffe70035001cffceffe3
+010000000018fff0fff10001ffebffd40009fff0ffe7002d0030fffeffc4002e0001000e
+01000000000effc40013ffcd002a0009ffe90033fff8000a00200007fff40021003effea
+01000000002b0039fff200100038ffd10026ffd3000affd3fffb001ffffcffceffd5fffc
+01000000ffe4fff7fff50029ffce0021ffeb002b0005000fffc3fffe0019001effd6ffdc
+0100000179007fff7fff8000867e7fff78ca86fd7fff800b7d5978497b29841e7e9486b4
+060000710000000000000000000000000000000000000000000000000000000000000000
+040000000000000000000000000000000000000000000000ffffffff0000000c00000000
+// 24 gates of coherent full-scale data
+010000008000830980007db27fff83b3830a7d2883f67fff8000800083937fff80007f34
+0100000080968000819b7fff7fff800081867fff80007fff8000800080007f1380007e6a
+010000007fff7cff7eb8805c81b87fff7fff80007fff80007bcb7fff7bda80007e868273
+01000000800087aa80007fff7d93829a80007fff80007fba8489872485d37fff83877fff
+010000007fff7be47fff800080007fff7dfa8000789287b378da78587fff85f77c068000
+01000000800086e787907fff7c2f800086657bb384987d6b87cb855f87387fff82007be2
+010000007fff7fff7fff82a880007fff7fff85b37cb680007e8c7fff7b298000794a8000
+010000008246800087507e2279c7822e861c7861801c7fff80de807786d97fb085c578a6
+010000007fff7fff7fff800080007d6b7f5b80007fff80007e2c7fff790780007fff848e
+010000008000865380007fc079fe847580007db480007fff8000800087417bd480007fff
+010000008000800080007ad17840853b80fa7fff84597fff8000804a80007fff80007e81
+010000007d4f7fff7fff80ab80007fff7fff81837bc2842d7fff7fff7fff80cd7e938011
+0100000086958000805b78fc7fe585f3800079e5834a7fff82a88000800078fa80007fff
+0100000079ff7be37fca8000865c7bc47fff81077fff80007c577a727960875b7fff8000
+0100000080008000830a7a7c7fff814880007fff83ad79c9844f841380007aee859b7fff
+0100000087938000847d7fff7fff800081537c0380007fff8761800080007fff80007fab
+010000007918784479fe800080007ccb7c4380007d8185c97a9478ef7fff84d57fff8000
+010000007c677fff7fff800080007c137fff800079d2833e79db7fff7dc780007a0384ce
+010000008000820a869c7fff7fff80008642790c80007fff861083d880007fff80007fff
+010000008000800080007fff78c1800085037fff80197bbd8000800080007a6080007fff
+010000007fff79547ee7800080007fff7fa8843b7e2d80007fff7af07b4380007fff838e
+010000008000800080437fff7fff86cb80e47fff80007ee6800080008000797880007c8d
+010000007fff7fff7eac859480007d357fff849e7fff86837c187fff7c5f80007b778075
+01000001000a003affe9fff80020ffc2ffc2003b002dffe90012ffcc0000002bfff6ffeb
+060000890000000000000000000000000000000000000000000000000000000000000000
+040000000000000000000000000000000000000000000000ffffffff0000000c00000004
+030000000000000000000000000000000000000000000000000000000000000c00000004
+040000000000000000000000000000000000000000000000ffffffff0000000c00000000
+// 19 quiet gates
+01000000000fffd5fff0ffd9ffe4000d002500000021ffc600330005003cffe70011ffc1
+01000000ffe7ffd9ffff00330030ffe1ffe3ffc7ffe3ffc7000d003e00310031001bfffb
+01000000fffdffc9ffdc003c003a0015ffc7ffc1fff40006ffe3ffe6000600300003ffe8
+01000000000cffcc002c0038ffcb003affc10023ffd40036ffd2ffceffee00370020001e
+01000000000fffe10014fffb0037ffebfff20002ffe2001c0001ffd20024001200140016
+01000000fff6ffd8ffd30014ffec001cffe4ffe40001ffdcfff0ffef0039fff6ffdf000a
+01000000000dffd0ffeb003a0031fffffff4fff50002ffddffd10028ffc30010ffc80036
+01000000ffe5fff600170014ffcdffda000e0021fffbffdeffc6ffcdffc800280013ffea
+01000000ffc4fff4ffea003c0031001500140039ffe8ffc7ffe7002fffe1ffe2ffc6ffe1
+010000000036ffeeffd90021ffd1ffcafff7002effe70007ffce002a000a000d000effdf
+010000000030ffe8fff8003cffc5ffd3002bffc6ffc80012003700120013ffe000060021
+01000000003affd0ffe2ffda0038ffcfffdd0032fff900050033ffc10030001bffffffe4
+01000000ffd3ffcfffd5ffc2ffcf002e00090007003dffdafffafff40030ffdf0018fff9
+010000000039ffffffe4ffeaffe6ffd700190000002fffcf001a0036ffe4ffd7002a0021
+01000000fff1002800010019003d0028ffc2ffe5ffe0ffecfff8fff2002afff5ffe7fffb
+01000000ffe0ffc3000a000d0012fffe0002ffc2fff8003cffcc001d0016ffd200130017
+01000000fffcffe20020002bffd3ffe40038003dffeeffee0029001b0035ffc5ffdb000c
+01000000ffd1fff8ffebffc1002effcdffce0024ffff002e0010ffff000e0013ffe4ffe3
+01000001657f689ebe8d22f205d220bdfc23de8bc1d6b7eb5b23b2ebeac0b19cf7616e25
+0600009c0000000000000000000000000000000000000000000000000000000000000000
+040000000000000000000000000000000000000000000000ffffffff0000000c00000000
+0600009c0000000000000000000000000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000000000000000000000000000000000
