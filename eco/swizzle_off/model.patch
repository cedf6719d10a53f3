Reference model: descriptor bit 441 turns the shared-memory swizzle off.

diff --git a/model/test_model.py b/model/test_model.py
index ac588ca..ee5e765 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -131,6 +131,15 @@ class RequestTest(unittest.TestCase):
         self.assertEqual([request.smem for request in requests[:6]], [0x3FE5, 0x3FEC, 0x3FF7, 0x3FFE, 0x0001, 0x0008])
         self.assertEqual(requests[0].barrier, 0x2468)
 
+    def test_swizzle_off(self):
+        entry = m.Descriptor(dims=[128, 8, 1, 1, 1], box=[128, 8, 1, 1, 1], swizzle_off=1)
+        value = entry.pack()
+        self.assertEqual(value >> 441, 1)
+        self.assertEqual(m.Descriptor.unpack(value), entry)
+        group = m.CopyGroup.from_words([0xFFFFFE18, 0x12345, 0, 0, 0, 0, 0, 0xFE])
+        requests = m.box_requests(entry, group, warp=5)
+        self.assertEqual([request.smem for request in requests[:6]], [0x3FE1, 0x3FE9, 0x3FF1, 0x3FF9, 0x0001, 0x0009])
+
     def test_row_order_and_bounds(self):
         entry = m.Descriptor(base=0x10, dims=[8, 2, 3, 1, 1], strides=[0, 1, 100, 0, 0], box=[8, 3, 2, 1, 1])
         group = m.CopyGroup(smem=0, barrier=0, coords=[0, 0, 2, 0, 0], op=1)
diff --git a/model/udp_model.py b/model/udp_model.py
index 0369d4f..33b20c9 100644
--- a/model/udp_model.py
+++ b/model/udp_model.py
@@ -206,6 +206,7 @@ class Descriptor:
     strides: list = field(default_factory=lambda: [0] * 5)
     box: list = field(default_factory=lambda: [1] * 5)
     size_code: int = 0
+    swizzle_off: int = 0
 
     @property
     def element_size(self):
@@ -224,6 +225,7 @@ class Descriptor:
         for d in range(1, 5):
             value |= (self.box[d] - 1) << (407 + 8 * (d - 1))
         value |= self.size_code << 439
+        value |= self.swizzle_off << 441
         return value
 
     @classmethod
@@ -235,6 +237,7 @@ class Descriptor:
         descriptor.box = [bit_field(value, 406, 400) + 1]
         descriptor.box += [bit_field(value, 414 + 8 * d, 407 + 8 * d) + 1 for d in range(4)]
         descriptor.size_code = bit_field(value, 440, 439)
+        descriptor.swizzle_off = bit_field(value, 441, 441)
         return descriptor
 
 
@@ -360,9 +363,11 @@ def box_requests(descriptor, group, warp):
             empty = 1
 
         shared = (group.smem + 128 * r) & 0x3FFFF
+        if not descriptor.swizzle_off:
+            shared = swizzle(shared)
         requests.append(Request(
             gaddr=address & ((1 << 57) - 1),
-            smem=swizzle(shared) >> 4,
+            smem=shared >> 4,
             first=first,
             last=last,
             empty=empty,
